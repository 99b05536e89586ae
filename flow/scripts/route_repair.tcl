# Transition, clock gate and hold repair on the routed database, routed again by ECO
#
# The threshold swaps of route_eco.tcl keep every wire, so they leave what only another drive
# strength or a new cell mends: pins over the transition limit behind drivers that are SLVT
# already (158 at the aged slow corner in run r33), a clock gate that is early on its slowest
# threshold (u_input_xm.u_buffer_manager.g_next[6].slot_clk in run r33, 83.3 ps of skew), and
# hold paths from input ports whose cells are all RVT (-3.9 ps at the fast corner in run r33).
# This stage reads the swapped database with the extracted wires of the first detailed routing,
# and in one session:
#   1. repairs transitions with the resizer, 5% under the limit, on nets whose driver has some
#      setup slack, and on the others by a stronger driver alone;
#   2. holds back the leaves still under the balance's floor with any master of their driver's
#      kind that is no wider, or a buffer ahead of a gate, undoes what costs too much setup
#      (clock_guard.tcl), and then repairs setup by sizing alone;
#   3. repairs hold at the fast corner with its own derates, to QUERCUS_HOLD_AIM ps;
#   4. places the new and changed cells with every other cell locked, takes the detailed wires
#      off their nets, and routes those nets globally again.
# route_repair_route.tcl routes them in detail in a session of its own. In run r34 the
# detailed routing in this session, beside the timing data, reached 46 GB of the machine's 47.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_guard.tcl]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_3_fillcell.spef
if {![file exists $spef]} {
  error "route_repair: no extracted wires at $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

proc route_repair_figures {label} {
  puts [format "route_repair: %s: setup WNS %.1f ps, TNS %.3f ns, %d pins over their transition limit" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::max_slew_violation_count]]
  hold_derates_report "route_repair: $label"
}
route_repair_figures "before"

# Note each cell's master and place, and each net's pin count
set was [dict create]
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Open the global router's incremental mode with the routing stage's settings
remove_fillers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# 1. Transitions, on nets with setup room
# A buffer that the repair puts on a net is timed without wires until the net is routed, and in
# a trial on run r33's database the repair of every net took the worst slack from -18.2 to
# -30.0 ps. A net over the limit whose driver has less than 15 ps of setup slack is held.
set setup_room 15.0
set report $::env(REPORTS_DIR)/route_repair_slew.rpt
report_check_types -max_slew -violators -max_count 100000 > $report
set held {}
set free 0
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set setup [get_property $source slack_max]
      if {$setup ne "" && $setup < $setup_room} {
        lappend held $net
      } else {
        incr free
      }
    }
  }
}
close $stream
set held [lsort -unique $held]
puts "route_repair: $free pins over the limit left to the repair, [llength $held] nets held for setup"
if {[llength $held]} {
  set_dont_touch $held
}
repair_design -slew_margin 5 -verbose
if {[llength $held]} {
  unset_dont_touch $held
}
route_repair_figures "after the transition repair"

# The held nets' drivers, by a stronger master alone
# In a trial on run r33's database, 16 held nets carried 86 of the 158 pins. A stronger driver of the same
# function and threshold keeps the net and its extracted wires. The weakest one that brings
# every load under 95 ps is taken, or else the one with the lowest transition, as long as the
# worst slack through the driver and of the whole block drop by no more than 0.5 ps. Registers
# and clock gates keep their masters, since moving them would move their clock wires.
proc route_repair_upsize {nets} {
  set db [ord::get_db]
  set sized 0
  foreach net $nets {
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $source] != 1 || ![llength $loads]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $source]]
    set old [$inst getMaster]
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} [$old getName] -> base size f vt]
        || [regexp {^(DFF|SDF|ICG)} $base]} {
      continue
    }
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set through [get_property $source slack_max]
    set best $old
    set best_slew [route_repair_worst_slew $loads]
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
      set name [get_name $cell]
      if {![regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $name -> trial_size] || $trial_size <= $size} {
        continue
      }
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      set slew [route_repair_worst_slew $loads]
      if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $wns - 0.5
          || [get_property $source slack_max] < $through - 0.5} {
        continue
      }
      if {$best_slew > 95.0 ? $slew < $best_slew : ($slew <= 95.0 && [$master getWidth] < [$best getWidth])} {
        set best $master
        set best_slew $slew
      }
    }
    $inst swapMaster $best
    if {$best ne $old} {
      incr sized
    }
  }
  return $sized
}

proc route_repair_worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
puts "route_repair: [route_repair_upsize $held] held nets' drivers on a stronger master"
route_repair_figures "after the stronger drivers"

# 2. Early leaves
# A leaf held back gives the paths that its registers start less time, and the setup sizing
# below repairs them, so the balance may take up to 8 ps of worst slack here. clock_balance.tcl
# estimates every net's wires from placement before it puts a buffer ahead of a gate, which
# would put the extracted wires of this session aside, so that estimate is left out here: the
# buffer's own short net is timed without wires.
set balance_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set balance_snapshot [clock_guard_snapshot]
rename ::estimate_parasitics ::route_repair_estimate_parasitics
proc ::estimate_parasitics {args} {}
clock_balance "repair" 77.0 45.0 0
rename ::estimate_parasitics {}
rename ::route_repair_estimate_parasitics ::estimate_parasitics
clock_guard "repair" $balance_snapshot [expr {$balance_wns - 8.0}]
route_repair_figures "after the clock balance"

# Setup, by sizing alone
# A resized cell keeps its nets and their extracted wires, so this repair is timed on them. In
# a trial on run r33's database it took the worst slack from -18.2 to +0.1 ps with 49 larger cells and 107
# threshold swaps.
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -skip_last_gasp -skip_size_down -max_iterations $::env(QUERCUS_ECO_SWAPS) -verbose
route_repair_figures "after the setup sizing"

# 3. Hold at the fast corner
set hold_aim $::env(QUERCUS_HOLD_AIM)
hold_derates fast
repair_timing -hold -hold_margin $hold_aim -verbose
hold_derates flow
route_repair_figures "after the hold repair"

# 4. Place the new and changed cells with the others locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name] && [lindex [dict get $was $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the detailed wires off every net of a new, changed or moved cell, and off every net
# whose pins changed, such as a leaf that a register was moved from
proc route_repair_unwire {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set changed_cells 0
set unwired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name]} {
    lassign [dict get $was $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      incr unwired [route_repair_unwire $net]
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pin_counts $name]
      && [dict get $pin_counts $name] != [llength [$net getITerms]] + [llength [$net getBTerms]]} {
    incr unwired [route_repair_unwire $net]
  }
}
global_route -end_incremental
puts "route_repair: [llength [$block getInsts]] cells, $changed_cells of them new or changed, wires taken off $unwired nets"

# Write the placed database, with the changed nets' new guides, for route_repair_route.tcl
orfs_write_db $::env(RESULTS_DIR)/5_5_repair_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_repair_placed.sdc
