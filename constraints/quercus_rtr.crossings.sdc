# Quercus-RTR asynchronous inputs and clock crossings

# Every bound below replaces the clock-period check on an asynchronous path. It is set with
# -ignore_clock_latency and paired with a hold false path on the same paths only.

# Refuse an empty list, which would turn an exception below into a blanket one
proc crossing_objects {what objects} {
  if {![llength $objects]} {
    error "quercus_rtr.crossings.sdc: no $what found"
  }
  return $objects
}

# Core reset into its synchroniser
# rst_n is asserted asynchronously, so its paths are bounded rather than timed to clk.
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_n]
# The reset synchroniser removes any hold requirement on rst_n.
set_false_path -hold -from [get_ports rst_n]

# APB reset into its synchroniser
# presetn is asserted asynchronously, so its paths are bounded rather than timed to pclk.
set_max_delay $apb_reset_bound -ignore_clock_latency -from [get_ports presetn]
# The reset synchroniser removes any hold requirement on presetn.
set_false_path -hold -from [get_ports presetn]

# Requests from pclk to the first stages on clk
set core_first_stages [crossing_objects "clk synchroniser first stages" [get_pins *u_request_sync.first_stage*/D]]
# A two-flop synchroniser resolves these, so only the wire and gate delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $core_first_stages
# A synchroniser has no hold requirement against an asynchronous clock.
set_false_path -hold -from [get_clocks pclk] -to $core_first_stages

# Acknowledges and core state from clk to the first stages on pclk
set apb_first_stages [crossing_objects "pclk synchroniser first stages" [get_pins {*_ack_sync.first_stage*/D *u_ready_sync.first_stage*/D}]]
# A two-flop synchroniser resolves these, so only the wire and gate delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $apb_first_stages
# A synchroniser has no hold requirement against an asynchronous clock.
set_false_path -hold -from [get_clocks clk] -to $apb_first_stages

# Configuration copy from the pclk hold registers to the clk shadow
set hold_registers [crossing_objects "configuration hold registers" [get_cells {*hold_config* *hold_limit*}]]
# The hold registers do not change while the copy request is up, so the shadow takes them as held data.
set_max_delay $crossing_bound -ignore_clock_latency -from $hold_registers -to [get_clocks clk]
# Held data has no hold requirement against an asynchronous clock.
set_false_path -hold -from $hold_registers -to [get_clocks clk]

# Error counter selection from pclk to the clk snapshot
set snapshot_inputs [crossing_objects "snapshot register inputs" [get_pins *u_error_counters.snapshot*/D]]
# The counter select does not change while the snapshot request is up, so the snapshot takes it as held data.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $snapshot_inputs
# Held data has no hold requirement against an asynchronous clock.
set_false_path -hold -from [get_clocks pclk] -to $snapshot_inputs

# Error counter snapshot from clk to the APB read data
set snapshot_registers [crossing_objects "snapshot registers" [get_cells *u_error_counters.snapshot*]]
# The snapshot does not change while the acknowledge is up, so the APB side takes it as held data.
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot_registers -to [get_clocks pclk]
# Held data has no hold requirement against an asynchronous clock.
set_false_path -hold -from $snapshot_registers -to [get_clocks pclk]
