# Repair the routed database against its extracted wires, and route only what changed
#
# The flow repairs transitions, setup and hold for the last time after global routing, against
# global routing's parasitics, and nothing repairs after detailed routing. This stage reads the
# filled, routed database with the wires that extract.tcl extracted from it, in the incremental
# mode of the global router: it repairs transitions, then setup for a bounded number of moves,
# then hold, all against those wires, places the new and resized cells with every other cell held
# where it is, takes the wires off each net whose pins changed or moved, routes those nets
# globally and then in detail with the rest of the wiring kept, fills and writes the routed
# database again.
#
# routed_repair.tcl (run record r17) routed every net globally again after such a repair and
# lost more than it gained; this stage keeps every untouched wire.
#
# Not called by make: on run r22 it was worse than the routed database it started from (run
# record r23). Setup went from -84.3 to -159.7 ps at sign-off and transition misses from 352 to
# 565 pins at SS, the worst behind buffers that its own transition repair put on new nets whose
# wires it could not yet see. Detailed routing in this session peaked at 46.6 GB.
#
# New and moved nets have no extracted wires during the repair, and OpenROAD then takes them as
# having none (EST-0027), so the figures printed after each repair are optimistic for those
# nets. Sign-off measures the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

set spef $::env(RESULTS_DIR)/5_route.spef
if {![file exists $spef]} {
  error "eco: no extracted wires at $spef; run extract.tcl on 5_route first"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

proc eco_figures {label} {
  puts [format "eco: %s, %d pins over their transition limit, setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" \
    $label [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
eco_figures "before repair"

# Note each cell's master and place, to find what the repair changes
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Repair transitions, then setup for a bounded number of moves, then hold
set cap_margin [expr {[env_var_exists_and_non_empty CAP_MARGIN] ? $::env(CAP_MARGIN) : 0}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $cap_margin
eco_figures "after transition repair"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -setup -max_iterations $::env(QUERCUS_SETUP_REPAIR_MOVES)
eco_figures "after setup repair"
repair_timing_helper -hold
eco_figures "after hold repair"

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

# Take the wires off each net that has a new, resized or moved cell on it
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name] && [dict get $was $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getId] $net
    }
  }
}
set unrouted 0
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $changed new, resized or moved cells; wires taken off $unrouted of [dict size $touched] nets on them"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route in detail with the flow's settings; the kept wires stay
set args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$args
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
