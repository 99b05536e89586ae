# Repair the routed database against its extracted wires, and route it again
#
# Global routing's parasitics read the allocation loop 25 ps better than the extracted wires of
# run r15 (-99.8 against -125.3 ps), and its transition repair runs before the setup and hold
# repairs that make most of the misses (622 pins over 100 ps at sign-off). This stage reads the
# routed and filled database with the wires that extract.tcl extracted from it, repairs
# transitions, then setup for a bounded number of moves, then hold, all against those wires, and
# places the new and resized cells with every other cell held where it is. It then takes the
# wires off every signal net, routes the whole design globally again with the flow's settings,
# and writes the result as the global routing stage's database, so that the flow's own detailed
# routing, filling and finishing follow.
#
# Not called by make: on run r15 the result was worse than the flow's own after global routing
# (run record r17). It replaces eco_route.tcl of run r14's trial, whose detailed routing of only
# the changed nets stopped in its first pass with DRT-1231 (a pin without an access point) on a
# net that was not touched. Global routing of only the changed nets, with the other nets' guides
# kept, detoured them: on run r15 a net of 20 by 11 um got 306 um of guides, and global routing's
# parasitics then read -409.6 ps.
#
# New and moved nets have no extracted wires during the repair, and OpenROAD then takes them as
# having none (EST-0027), so the figures that this stage prints after each repair are optimistic
# for those nets. The figure after global routing and sign-off measure the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# Read the wires that extract.tcl extracted in a session of its own
# extract_parasitics drops the detailed router's patches from the database, so the database that
# this stage writes is never extracted here.
set spef $::env(RESULTS_DIR)/5_3_fillcell.spef
if {![file exists $spef]} {
  error "routed_repair: no extracted wires at $spef; run extract.tcl on 5_3_fillcell first"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# Count the pins over their transition limit, and the worst slacks
proc repair_figures {label} {
  puts [format "routed_repair: %s, %d pins over their transition limit, setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" \
    $label [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

repair_figures "before repair"
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set before [utl::teeStringEnd]
set stream [open $::env(REPORTS_DIR)/5_4_repair_before.rpt w]
puts $stream $before
close $stream

# Note each cell's master and place, to find what the repair changes
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair transitions, then setup for a bounded number of moves, then hold
remove_fillers
set cap_margin [expr {[env_var_exists_and_non_empty CAP_MARGIN] ? $::env(CAP_MARGIN) : 0}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $cap_margin
repair_figures "after transition repair"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -setup -max_iterations $::env(QUERCUS_SETUP_REPAIR_MOVES)
repair_figures "after setup repair"
repair_timing_helper -hold
repair_figures "after hold repair"

# Place the new and resized cells and hold every other one where it is
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name] && [lindex [dict get $was $name] 0] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count what changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $was $name] || [dict get $was $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}

# Take the wires off every signal net
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "routed_repair: $changed new, resized or moved cells; wires taken off $unrouted signal nets"
global_connect

# Route the whole design globally again, with the flow's layer adjustments and clock guides
# The adjustments come from the global routing stage's hook, whose repair settings do not apply
# here, and the clock legs are lifted as after that stage.
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
source $::env(POST_GLOBAL_ROUTE_TCL)

# Report against global routing's parasitics, as the next stage starts from them
estimate_parasitics -global_routing
repair_figures "with global routing's parasitics"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
