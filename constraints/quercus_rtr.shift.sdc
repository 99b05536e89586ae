# Quercus-RTR scan shift mode

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode on
# Hold scan_mode high, so that the resets come straight from their pins as during test.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high, so that every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Technology, drivers and loads
source constraints/quercus_rtr.boundary.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Every port at 40% of its clock
set core_inputs [concat $torus_inputs $local_inputs $core_misc_inputs]
set core_outputs [concat $torus_outputs $local_outputs $core_misc_outputs]
set apb_all_inputs [concat $apb_inputs $apb_misc_inputs]
set apb_all_outputs [concat $apb_outputs $apb_misc_outputs]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$apb_clock -max 4000 $apb_all_inputs
set_input_delay {*}$apb_clock -min 0 $apb_all_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_all_outputs
set_output_delay {*}$apb_clock -min 0 $apb_all_outputs

# Asynchronous resets and clock crossings
set crossing_bound 1176
set core_reset_bound 10000
set apb_reset_bound 10000
source constraints/quercus_rtr.crossings.sdc
