# Repair scope at global routing

# Repair only the worst fifth of the setup endpoints after global routing
# Global-route parasitics read about 40 ps worse than placement's here, and repairing every
# endpoint against them took over 40 minutes without moving the worst slack.
set ::env(TNS_END_PERCENT) 20

# Layer adjustments for global routing
# With the platform's 0.25 on every layer, detailed routing of run r06 left 8,781 violations
# after two passes, nearly all on M2 and M3 (end-of-line keep-out and shorts), while M4 to M7
# were at most 37% used. Less M2 and M3 capacity moves wires up to the emptier layers.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# No extra adjustment in the channel north of the keep-out
# Four passes of detailed routing in run r13 left 169 of their 304 violations between the
# keep-out and the north SRAM row. Run r14 tried M2, M3 and M4 adjustments of 0.65, 0.50 and 0.40
# there (x 77.7 to 142.7 um, y 115.6 to 130.9 um). On the same clock-tree database, global-route
# parasitics then gave a worst slack of -380.9 ps and 87.5 ns in all before any repair, against
# -152.9 ps and 12.7 ns without it, since the allocation loop's wires detour round the channel.
# More detailed-routing passes are left to clear those violations instead.

# Bound the setup repair after global routing, then repair hold
# The stage calls repair_timing_helper once for setup and hold together. Hold is repaired with
# the fast corner's clock derate, as after the tree. The hook is sourced inside a procedure, so
# the wrapper is named in the global namespace.
# A transition repair after the hold repair was tried after the tree on run r22's placement. It
# buffered 133 nets for slew alone, among them nets that the setup repair had just buffered for
# speed, and the worst setup slack fell from about -35 to -101.5 ps (run record r24). The
# routed threshold swaps mend transitions instead.
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] hold_repair.tcl]
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -setup -max_iterations $::env(QUERCUS_GRT_SETUP_REPAIR_MOVES) {*}$args
    hold_derates fast
    ::orfs_repair_timing_helper -hold {*}$args
    hold_derates flow
    hold_derates_report global_route
    puts "global_route: [sta::max_slew_violation_count] pins over their transition limit"
  }
}
