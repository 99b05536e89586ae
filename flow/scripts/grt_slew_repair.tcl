# Transition repair after the hold repair at global routing, on nets with room
#
# The stage's own transition repair runs before its setup and hold repairs, and the cells that
# these put in, placed and routed again, leave more pins over the limit: in run r27 the
# estimate after the hold repair read 91 pins, the same database read 171 once its changed nets
# were routed again, and the extracted wires read 318. The extracted slews ran about a fifth
# over the estimate after global routing on the worst pins (259.7 against 214.0 ps on
# place61929/A, 153.8 against 152.9 on _117827_/B2), so this repair aims a fifth under the limit.
#
# A transition repair after the hold repair buffered nets that the setup repair had just
# buffered for speed, and lost 66 ps of setup (run record r24). Here a net over the aim is left
# to the repair only where its driver keeps at least 30 ps of setup slack and, at the fast
# corner with its own derates, 20 ps of hold slack; the others are held with set_dont_touch
# and left to the routed threshold swaps.
#
# In run r30 the hold repair after it and the incremental routing of the changed nets read
# -93.9 ps against -61.0 ps before it at global routing, but on the extracted wires the design
# had 152 pins over the limit against run r29's 333, and after the routed threshold swaps
# -31.8 ps and 45 pins against -32.9 ps and 114 (run record r30).

set slew_aim_percent 20
set slew_setup_room 30
set slew_hold_room 20

proc grt_slew_figures {label} {
  puts [format "grt_slew_repair: %s: setup WNS %.1f ps, TNS %.3f ns, %d pins over their transition limit" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::max_slew_violation_count]]
}

estimate_parasitics -global_routing
grt_slew_figures "before"
hold_derates_report "grt_slew_repair: before"

# List the nets with a pin over the aim
set report $::env(REPORTS_DIR)/grt_slew_candidates.rpt
set_max_transition [expr {100 * (100 - $slew_aim_percent) / 100.0}] [current_design]
report_check_types -max_slew -violators -max_count 100000 > $report
set_max_transition 100 [current_design]
set nets [dict create]
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # A port over the aim has no driver to repair
    continue
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    dict set nets [get_full_name $net] 1
  }
}
close $stream

# Hold the nets without room
hold_derates fast
set held_nets {}
set held_cells {}
set free 0
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set setup ""
  set hold ""
  set driver ""
  foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set setup [get_property $source slack_max]
    set hold [get_property $source slack_min]
    set driver [get_cells -of_objects $source]
  }
  if {$driver eq ""} {
    continue
  }
  if {$setup ne "" && $setup < $slew_setup_room} {
    lappend held_nets $net
  } elseif {$hold ne "" && $hold < $slew_hold_room} {
    lappend held_nets $net
    lappend held_cells $driver
  } else {
    incr free
  }
}
hold_derates flow
puts "grt_slew_repair: [dict size $nets] nets with a pin over [expr {100 - $slew_aim_percent}] ps, $free left to the repair, [llength $held_nets] held"
if {[llength $held_nets]} {
  set_dont_touch $held_nets
}
if {[llength $held_cells]} {
  set_dont_touch $held_cells
}

global_route -start_incremental
repair_design -slew_margin $slew_aim_percent -verbose
if {[llength $held_nets]} {
  unset_dont_touch $held_nets
}
if {[llength $held_cells]} {
  unset_dont_touch $held_cells
}
grt_slew_figures "after the transition repair"
hold_derates_report "grt_slew_repair: after the transition repair"

# Repair the hold that the repair took
# Splitting a net's loads speeds its driver for the loads that stay on it, and resizing speeds
# the driver itself. In a trial on run r27's database the repair took hold at the fast corner
# from 10.0 to -9.3 ps.
hold_derates fast
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
hold_derates flow
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
grt_slew_figures "after"
hold_derates_report "grt_slew_repair: after"
