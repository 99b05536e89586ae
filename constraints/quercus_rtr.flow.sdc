# Quercus-RTR implementation constraints

# Core clock
create_clock -name clk -period 1176 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins free
# Neither test pin is held here, unlike in the sign-off modes, because the resizer skips nets
# under case analysis. Timed as a 40% input of clk, scan_en gets a buffer tree for its 15,000
# loads, and the shift paths get hold repair.

# Ports and crossings
source constraints/quercus_rtr.budgets.sdc

# Scan enable into the APB domain
# scan_en also reaches the pclk chain and clock gates, where the asynchronous pclk edge sets
# no real requirement. Those loads are left untimed and still get slew repair.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

# Test mode pin
# scan_mode is static in every mode, so its paths are not timed. Its nets still get slew and
# load repair, which a constant would not.
set_false_path -from [get_ports scan_mode]

# Reset bypass of the synchronisers
# rst_n and presetn reach register data pins and clock gate enables only through the
# synchronisers' test-mode bypass, which scan_mode opens. The sign-off modes hold scan_mode (low
# in func, high in shift at 10 ns), but it is free here, so after the tree the 470 ps input
# budget left those paths about 265 ps for the whole reset buffer tree. The bound on the
# synchronisers' own pins stays.
set reset_loads [concat [all_registers -data_pins] [get_pins -hierarchical */ENA]]
set_false_path -setup -from [get_ports {rst_n presetn}] -to $reset_loads
