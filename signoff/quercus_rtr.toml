# Quercus-RTR sign-off configuration

include = "signoff/quercus_rtr.limits.toml"
design = "design.json"
patience = 4

# Pick the results folder or the database with -D, for example
# -D database=build/flow/results/asap7/quercus_rtr/base/3_place.odb
[vars]
results = "build/flow/results/asap7/quercus_rtr/base"
database = "$results/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$database"
gds = "$results/6_final.gds"

# functional mode first, so it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/quercus_rtr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quercus_rtr.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

# Uniform traffic at 0.6 flit per cycle on every output, the lowest output of either seed
[[goal]]
figure = "bench_min_uniform_lowest_rate"
min = 0.6

# Hand-off views, rebuilt by make views from the final database
[[rebuilt]]
committed = "views/quercus_rtr.lef"
built = "build/views/quercus_rtr.lef"

[[rebuilt]]
committed = "views/quercus_rtr_SS.lib"
built = "build/views/quercus_rtr_SS.lib"

[[rebuilt]]
committed = "views/quercus_rtr_FF.lib"
built = "build/views/quercus_rtr_FF.lib"

[power]
workload = "test=uniform"
from_ns = "uniform_window_start_ns"
to_ns = "uniform_window_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after floorplan and global placement"

# Levels from clk into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_config_shadow.core_ready"]
to = ["u_apb_regs.u_ready_sync.first_stage"]
reason = "core_ready is a level that STATUS shows and that refuses counter reads, resolved by two pclk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_config_shadow.copy_ack"]
to = ["u_apb_regs.u_copy_ack_sync.first_stage"]
reason = "acknowledge of the four-phase configuration copy, a level that rises when the copy lands and falls only once the request has been seen low. Its flops have no reset and follow the request, so a core reset never drops it."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_error_counters.counter_ack"]
to = ["u_apb_regs.u_counter_ack_sync.first_stage"]
reason = "acknowledge of the four-phase counter read, a level that rises with the snapshot and falls only once the request has been seen low. Its flops have no reset and follow the request, so a core reset never drops it."

# Requests from pclk into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.copy_request"]
to = ["u_apb_regs.u_config_shadow.u_request_sync.first_stage"]
reason = "request of the four-phase configuration copy, held until the acknowledge returns, and cleared by the APB reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.counter_request"]
to = ["u_apb_regs.u_error_counters.u_request_sync.first_stage"]
reason = "request of the four-phase counter read, held until the acknowledge returns, and cleared by the APB reset"

# Held data behind the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_config", "u_apb_regs.hold_limit"]
to = ["u_apb_regs.u_config_shadow.node_config", "u_apb_regs.u_config_shadow.limit"]
reason = "the hold register has no reset and loads only when a copy starts, with the request down and the acknowledge seen low, so it stays still while the clk side can see the request, an APB reset included. The shadow's clock gate opens on the request out of u_config_shadow.u_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.counter_select"]
to = ["u_apb_regs.u_error_counters.snapshot"]
reason = "the select has no reset and loads only when a counter read starts, with the request down and the acknowledge seen low, so it stays still while the clk side can see the request, an APB reset included. The snapshot's clock gate opens on the request out of u_error_counters.u_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_error_counters.snapshot", "u_apb_regs.u_error_counters.snapshot_error"]
to = ["u_apb_regs.apb_prdata", "u_apb_regs.apb_pslverr"]
reason = "the snapshot and its error bit change only at a load, in the cycle in which the acknowledge rises, and no reset changes them. The next load waits for a new request, which pclk raises only once it has seen the acknowledge low, so they stay still while pclk can see the acknowledge. Read data and error take them only on the acknowledge out of u_counter_ack_sync, so both come from one still value."

# Resets through their synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.u_first", "u_reset_sync_core.u_second"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through two DFFASRHQN flops on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync_apb.u_first", "u_reset_sync_apb.u_second"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through two DFFASRHQN flops on pclk"

# Resets in shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so the reset pins drive every synchronous reset directly. The tester holds them high through shift."

# Outputs held at 0
[[allow]]
what = "constant_output"
names = ["apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]",
         "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field above bit 20, and unused bits read 0"

# Inputs that nothing reads
[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[21]", "apb_pwdata[22]",
         "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in these bits, and writes to them are ignored"
