# SRAM clocks, timing repair and report after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc post_cts_is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc post_cts_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc post_cts_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the leaf buffers of a tree: buffers reached from its root through buffers alone, that drive flops
proc post_cts_leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[post_cts_is_clock_buffer $inst]} {
        lappend nets [post_cts_output_net $inst]
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        incr flops
      }
    }
    set driver [$net getFirstOutput]
    if {$flops > 0 && $driver ne "NULL" && [post_cts_is_clock_buffer [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net that feeds the
# nearest leaf buffer, so that the SRAM clock arrives with the flops' clock. Joining the leaf's
# own net instead put 98 ps of transition on some of the leaves' flops.
set sram_count 0
foreach {name} [lsort -unique [lmap item $::sram_clock_pins {lindex $item 0}]] {
  set inst [$block findInst $name]
  set pins {}
  set root_name ""
  foreach item $::sram_clock_pins {
    if {[lindex $item 0] eq $name} {
      lappend pins [lindex $item 1]
      set root_name [lindex $item 2]
    }
  }
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "post_cts: the clock net $root_name of $name is gone"
  }
  set leaves [post_cts_leaf_buffers $root]
  if {![llength $leaves]} {
    error "post_cts: the tree of $root_name has no leaf buffer"
  }

  # Find the nearest leaf to the SRAM's clock pins
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  # Place a copy of that leaf buffer on the logic side of the pins
  set master [$nearest getMaster]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $dbu}]
  } else {
    set x [expr {[$box xMin] - $dbu - [$master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$sram_count"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$sram_count"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [post_cts_input_net $nearest]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  puts [format "post_cts: %-36s on %s beside %s, %.1f um away" $name [$master getName] [$nearest getName] \
    [expr {double($nearest_distance) / $dbu}]]
  incr sram_count
}
global_connect

# Stand each cluster of clock gates in a column beside its leaf buffer
source [file join [file dirname $::env(POST_CTS_TCL)] clock_gate_columns.tcl]

# Time the tree with the port budgets at its mean arrival
set ::clock_tree_built 1
source $::env(QUERCUS_SDC)
estimate_parasitics -placement

# Hold back the early leaves, in two rounds since each swap changes the load upstream
# The floor lies 55 ps below the latest sink, because the extracted wires moved single sinks by
# -16 to +25 ps against this estimate in run r31.
source [file join [file dirname $::env(POST_CTS_TCL)] clock_balance.tcl]
clock_balance "round 1" 55.0 45.0 0
clock_balance "round 2" 55.0 45.0 0

# Move the capture registers of failing paths that start paths with room to later branches
source [file join [file dirname $::env(POST_CTS_TCL)] useful_skew.tcl]

# Free the hold delay cells
# The platform bars every xp cell, and with them the HB delay cells. Without them, hold repair
# after the first tree put 5,388 fast buffers on the scan paths and still left -65 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup for a bounded number of moves, then hold with the fast corner's derates
source [file join [file dirname $::env(POST_CTS_TCL)] hold_repair.tcl]
repair_timing_helper -setup -max_iterations $::env(QUERCUS_SETUP_REPAIR_MOVES)
hold_derates fast
repair_timing_helper -hold

# Mend the hold misses that repair leaves
# repair_timing gives up on some endpoints (RSZ-0064), among them the first flop of a scan chain
# behind its scan_in port. Each round puts one delay cell (about 35 ps at the fast corner) in
# front of every pin still short of the margin, where setup has room for it.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_cell HB4xp67_ASAP7_75t_L
set mended 0
for {set round 1} {$round <= 4} {incr round} {
  set misses {}
  foreach pin [all_registers -data_pins] {
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack ne "" && $hold_slack < $hold_margin && [get_property $pin slack_max] > 150} {
      lappend misses $pin
    }
  }
  puts "post_cts: hold mending round $round, [llength $misses] pins short of $hold_margin ps"
  if {![llength $misses]} {
    break
  }
  foreach pin $misses {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    incr mended
  }
  estimate_parasitics -placement
}
puts "post_cts: $mended delay cells put in by hand"
hold_derates flow
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report insertion delay and skew of clk at each corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict exists $latencies clk]} {
  set by_corner [dict create]
  dict for {pin corners} [dict get $latencies clk] {
    dict for {corner seconds} $corners {
      dict lappend by_corner $corner [expr {$seconds * 1e12}]
    }
  }
  dict for {corner values} $by_corner {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "post_cts: clk at %-4s %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}
report_worst_slack -max
report_tns
report_worst_slack -min
hold_derates_report post_cts
puts "post_cts: [sta::max_slew_violation_count] pins over their transition limit"
