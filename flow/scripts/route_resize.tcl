# Transition repair against the extracted wires of the routed database
#
# Not part of the flow. It ran in the routed ECO stage of commit 48f9f35, whose Makefile calls it.
# In run r33 the second detailed routing read -220.9 ps of setup and 260 pins over the transition
# limit on its extracted wires, against -76.6 ps and 236 pins on the first routing.
#
# The routed threshold swaps mend a pin over the transition limit only where its driver has a
# faster twin. In run r31 they left 192 pins over 100 ps at the aged slow corner, 90 of them
# behind BUFx2 drivers that were SLVT already, among them placement, input and hold buffers. This
# step resizes and buffers the nets over the limit against the extracted wires of the first
# detailed routing, legalises the new and resized cells with every other cell locked, and routes
# the changed nets globally again. A net whose driver has less than 20 ps of hold slack at the
# fast corner is held, since a faster driver takes hold from the paths behind it.
#
# The database it writes has no detailed wires, and route_reroute.tcl routes it again from its
# guides in a session of its own. In a trial on run r31's database the router, run in this
# session with the unchanged nets' wires kept, reached 44.6 GB within the first third of its
# first pass, beside another run's global routing, and was stopped by the kernel.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(QUERCUS_ECO_STAGE).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] hold_repair.tcl]
set block [ord::get_db_block]

# Read the extracted wires of the first detailed routing
set spef $::env(RESULTS_DIR)/$::env(QUERCUS_EXTRACT_STAGE).spef
if {![file exists $spef]} {
  error "route_resize: no extracted wires at $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

proc route_resize_figures {label} {
  puts [format "route_resize: %s: setup WNS %.1f ps, TNS %.3f ns, %d pins over their transition limit" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::max_slew_violation_count]]
  hold_derates_report "route_resize: $label"
}
route_resize_figures "before"

# Hold the nets whose drivers have no hold room
set hold_room 20
set report $::env(REPORTS_DIR)/route_resize_slew.rpt
report_check_types -max_slew -violators -max_count 100000 > $report
hold_derates fast
set held_nets {}
set held_cells {}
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
      set hold [get_property $source slack_min]
      if {$hold ne "" && $hold < $hold_room} {
        lappend held_nets $net
        lappend held_cells [get_cells -of_objects $source]
      } else {
        incr free
      }
    }
  }
}
close $stream
hold_derates flow
puts "route_resize: $free pins over the limit left to the repair, [llength $held_nets] held for hold"
if {[llength $held_nets]} {
  set_dont_touch $held_nets
  set_dont_touch $held_cells
}

# Note each cell's master and place
set was [dict create]
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair against the extracted wires
# The repair aims 10% under the limit, since a changed net is timed on estimated wires until it
# is routed again.
remove_fillers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_design -slew_margin 10 -verbose
if {[llength $held_nets]} {
  unset_dont_touch $held_nets
  unset_dont_touch $held_cells
}
route_resize_figures "after the repair"

# Legalise the new and resized cells with the others locked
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

# Route the nets of new, resized and moved cells globally again
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name]} {
    lassign [dict get $was $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed_cells
}
global_route -end_incremental
check_placement -verbose
puts "route_resize: [llength [$block getInsts]] cells, $changed_cells of them new or changed"

# Take every detailed wire off, keeping the guides
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "route_resize: detailed wires taken off $unwired nets"
orfs_write_db $::env(RESULTS_DIR)/5_4_resize.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_resize.sdc
