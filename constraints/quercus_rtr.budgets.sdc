# Quercus-RTR port budgets and crossings

# Technology, drivers and loads
source constraints/quercus_rtr.boundary.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Torus links
set_input_delay {*}$core_clock -max 590 $torus_inputs
set_input_delay {*}$core_clock -min 0 $torus_inputs
set_output_delay {*}$core_clock -max 590 $torus_outputs
set_output_delay {*}$core_clock -min 0 $torus_outputs

# Injection and ejection
set_input_delay {*}$core_clock -max 470 $local_inputs
set_input_delay {*}$core_clock -min 0 $local_inputs
set_output_delay {*}$core_clock -max 470 $local_outputs
set_output_delay {*}$core_clock -min 0 $local_outputs

# APB
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets and test ports, 40% of their clock
set_input_delay {*}$core_clock -max 470.4 $core_misc_inputs
set_input_delay {*}$core_clock -min 0 $core_misc_inputs
set_output_delay {*}$core_clock -max 470.4 $core_misc_outputs
set_output_delay {*}$core_clock -min 0 $core_misc_outputs
set_input_delay {*}$apb_clock -max 4000 $apb_misc_inputs
set_input_delay {*}$apb_clock -min 0 $apb_misc_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_misc_outputs
set_output_delay {*}$apb_clock -min 0 $apb_misc_outputs

# Asynchronous resets and clock crossings
set crossing_bound 1176
set core_reset_bound 1176
set apb_reset_bound 10000
source constraints/quercus_rtr.crossings.sdc
