# Quercus-RTR, flat block: the specification's limits

kind = "block"
kit = "asap7"

# planned size, about 50,000 instances (sign-off allows 1.5 times this after synthesis)
cells = 50000

[limits]
ir_drop_pct = 2.5
clock_slew_ps = 50

[timing]
max_slew_ns = 0.100

# core clock, 850 MHz at aged SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# torus links, X+ X- Y+ Y- Z+ Z-
[[timing.port]]
name = ["xp_*", "xm_*", "yp_*", "ym_*", "zp_*", "zm_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# local injection and ejection
[[timing.port]]
name = ["inj_*", "ej_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# APB3 register port, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every other port in every mode (scan, and all ports in shift): 40% of its clock
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0

# permutation traffic at full rate on every output
[[goal]]
figure = "bench_min_permutation_rate"
min = 1.0

# uniform random traffic, accepted flits per cycle per output
[[goal]]
figure = "bench_min_uniform_rate"
min = 0.6

# zero-load head latency, input pins to output pins, in clk cycles
[[goal]]
figure = "bench_max_head_latency_cycles"
max = 7

# outline fixed at RTL freeze: 1.3:1 at 48% utilization of the frozen synthesis area,
# die 216.594 x 167.13 um
[[goal]]
figure = "die_area_um2"
min = 36190.0
max = 36210.0
