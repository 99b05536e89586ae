# Clock-layer report of the routed block

set results [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : "build/flow/results/asap7/quercus_rtr/base"}]
set out_dir build/checks/clocks
set clock_ports {clk pclk}
set check_tool clock_layers
source [file join [file dirname [info script]] layout_rules.tcl]

# Wiring below M5 within this distance of one of the net's own pins is pin access.
set access_reach_um 1.0

proc cannot_run {message} {
  puts "clock_layers: cannot run: $message"
  puts "clock_layers: 0 passed, 1 failed"
  exit 1
}

# Take the routed database unless one is given
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
} else {
  set odb_file ""
  foreach stage {6_final 5_route} {
    if {[file exists $results/$stage.odb]} {
      set odb_file $results/$stage.odb
      break
    }
  }
  if {$odb_file eq ""} {
    cannot_run "not routed (no 5_route or 6_final database in $results)"
  }
}
if {![file exists $odb_file]} {
  cannot_run "no database $odb_file"
}
puts "clock_layers: database $odb_file"
if {[catch {read_db $odb_file} message]} {
  cannot_run $message
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($access_reach_um * $dbu)}]

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF)} [$master getName]]}
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Walk each clock from its port through buffers, inverters and clock gates
# A net that drives a buffer, an inverter or a gate lies above the leaf buffers.
set trunk {}
set leaves 0
set seen [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    cannot_run "no clock port $port"
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] $port
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_sink $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![is_buffer $master] && !([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }

      # Skip the dummy loads that balance a leaf, which drive nothing
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [load_count [$term getNet]] > 0} {
          set drives_tree 1
          lappend nets [$term getNet]
        }
      }
    }
    if {$drives_tree} {
      lappend trunk [list $port $net]
    } else {
      incr leaves
    }
  }
}
puts "clock_layers: [llength $trunk] clock nets above the leaf buffers, $leaves leaf nets"

# Measure each trunk net by layer
set layer_names {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[metal_level $layer] > 0} {
    lappend layer_names [$layer getName]
  }
}
set rows {}
set unrouted {}
set total_low 0.0
set total_high 0.0
set low_nets {}
foreach item $trunk {
  lassign $item port net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }

  # Gather the net's own pins
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set lengths [dict create]
  set low 0.0
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer ax ay bx by
    if {$kind ne "segment"} {
      continue
    }
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    dict set lengths [$layer getName] [expr {[dict exists $lengths [$layer getName]] ? [dict get $lengths [$layer getName]] + $length : $length}]
    if {[metal_level $layer] >= 5} {
      continue
    }

    # Count a low segment unless both its ends lie near a pin of the net
    set near 0
    foreach pin $pins {
      lassign $pin pin_left pin_bottom pin_right pin_top
      if {min($ax, $bx) >= $pin_left - $reach && max($ax, $bx) <= $pin_right + $reach && min($ay, $by) >= $pin_bottom - $reach && max($ay, $by) <= $pin_top + $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      set low [expr {$low + $length}]
    }
  }
  set high 0.0
  dict for {name length} $lengths {
    if {[regexp {^M([0-9]+)$} $name -> level] && $level > 7} {
      set high [expr {$high + $length}]
    }
  }
  set total_low [expr {$total_low + $low}]
  set total_high [expr {$total_high + $high}]
  if {$low > 0} {
    lappend low_nets [$net getName]
  }
  lappend rows [list $port [$net getName] $lengths $low $high]
}

if {[llength $trunk] > 0 && [llength $unrouted] == [llength $trunk]} {
  cannot_run "the clock nets are not routed"
}

# Write the report net by net
# The log shows the nets that break the layer rule and the totals, and the
# report file every trunk net.
file mkdir $out_dir
set report [open $out_dir/clock_layers.txt w]
set header [format "%-5s %-40s" clock net]
foreach name $layer_names {
  append header [format " %8s" $name]
}
append header [format " %10s" "low, um"]
puts $report $header
puts "clock_layers: $header"
set totals [dict create]
foreach row $rows {
  lassign $row port name lengths low high
  set line [format "%-5s %-40s" $port $name]
  foreach layer_name $layer_names {
    set length [expr {[dict exists $lengths $layer_name] ? [dict get $lengths $layer_name] / double($dbu) : 0.0}]
    dict set totals $layer_name [expr {[dict exists $totals $layer_name] ? [dict get $totals $layer_name] + $length : $length}]
    append line [format " %8.2f" $length]
  }
  append line [format " %10.2f" [expr {$low / double($dbu)}]]
  puts $report $line
  if {$low > 0 || $high > 0} {
    puts "clock_layers: $line"
  }
}
set line [format "%-5s %-40s" all "[llength $rows] trunk nets"]
foreach layer_name $layer_names {
  append line [format " %8.1f" [expr {[dict exists $totals $layer_name] ? [dict get $totals $layer_name] : 0.0}]]
}
append line [format " %10.2f" [expr {$total_low / double($dbu)}]]
puts $report $line
puts "clock_layers: $line"
close $report
puts "clock_layers: report in $out_dir/clock_layers.txt, low is wiring below M5 beyond [format %.1f $access_reach_um] um of a pin"

# Judge the layer rule
run_check trunk_routed {
  if {[llength $trunk] == 0} {
    error "no clock nets above the leaf buffers"
  }
  verdict trunk_routed "[llength $unrouted] of [llength $trunk] trunk nets without wires [lrange $unrouted 0 2]" [expr {[llength $unrouted] == 0}]
}
run_check trunk_below_m5 {
  verdict trunk_below_m5 [format "%.2f um below M5 beyond pin access on %d nets %s" [expr {$total_low / $dbu}] [llength $low_nets] [lrange $low_nets 0 2]] \
    [expr {$total_low == 0}]
}
run_check trunk_above_m7 {
  verdict trunk_above_m7 [format "%.2f um on M8 and M9" [expr {$total_high / $dbu}]] [expr {$total_high == 0}]
}

puts "clock_layers: $passes passed, $failures failed"
exit [expr {$failures > 0}]
