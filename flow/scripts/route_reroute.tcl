# Detailed routing after the routed transition repair
#
# Not part of the flow. It ran in the routed ECO stage of commit 48f9f35, whose Makefile calls it.
# In run r33 the second detailed routing read -220.9 ps of setup and 260 pins over the transition
# limit on its extracted wires, against -76.6 ps and 236 pins on the first routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_resize.odb 5_4_resize.sdc
set_propagated_clock [all_clocks]

# Route every net from its guides, as the routing stage does
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_reroute_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_reroute.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/5_4_reroute_antennas.log
if {![design_is_routed]} {
  error "route_reroute: the design has unrouted nets"
}

# Stop on any violation that the router left
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_4_reroute_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/5_4_reroute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
if {$violations > 0} {
  error "route_reroute: $violations routing violations left, see $::env(REPORTS_DIR)/5_4_reroute_drc.rpt"
}
puts "route_reroute: every net routed, no routing violation left"

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_reroute.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_reroute.sdc
