# Quercus-RTR functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode off
# Hold scan_mode low, so that the reset synchronisers drive the resets and the test bypass is not timed.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, so that the scan flops capture functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Ports and crossings
source constraints/quercus_rtr.budgets.sdc
