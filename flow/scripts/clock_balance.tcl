# Early clk leaves held back

# Slow down the drivers of leaf nets that reach their sinks early
# Every clock gate drives its registers directly, so a gate with few registers close by clocks
# them before the buffered leaves. In run r31 the 16 registers of one error counter and one
# register alone on a BUFx24 leaf arrived 97.5 ps before the latest SRAM clock on the extracted
# wires, and 25 more counter gates came within 14 ps of the 80 ps limit. Each early net's driver
# moves to the slower master of its own kind whose earliest sink comes closest above the floor,
# as long as no sink's transition passes the cap, no sink becomes the latest and the driver
# grows no wider, since gates and leaf buffers stand FIRM in their columns. With
# only_thresholds, the driver keeps its outline, so that a routed database needs no new wires,
# and a swap that leaves a register short of the hold floor at the fast corner, or takes the
# setup slack of a path that the register starts below the setup floor, is undone.
proc clock_balance {label window slew_cap only_thresholds {hold_floor 10.0} {setup_floor 20.0}} {
  set db [ord::get_db]

  # Note each sink's leaf net
  set arrivals [dict create]
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend arrivals [$net getName] $pin
    set latest [expr {max($latest, $arrival)}]
  }
  set floor [expr {$latest - $window}]
  puts [format "clock_balance: %s: latest clk sink %.1f ps, floor %.1f ps" $label $latest $floor]

  set moved 0
  set early 0
  dict for {net_name pins} $arrivals {
    set first [clock_balance_first $pins]
    if {$first >= $floor} {
      continue
    }
    incr early
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set old [$inst getMaster]
    if {![regexp {^(ICG|BUF)x[0-9]+f?_ASAP7_75t_(SL|L|R)$} [$old getName] -> kind]} {
      puts [format "clock_balance: %s: %s on %s is early at %.1f ps and not a gate or buffer" \
        $label $net_name [$old getName] $first]
      continue
    }

    # Try each master of the same kind
    set best $old
    set best_first $first
    foreach master_name [clock_balance_masters $kind [$old getName] $only_thresholds] {
      set master [$db findMaster $master_name]
      if {[$master getWidth] > [$old getWidth]} {
        continue
      }
      $inst swapMaster $master
      set trial_first [clock_balance_first $pins]
      set trial_last 0.0
      set trial_slew 0.0
      foreach pin $pins {
        set trial_last [expr {max($trial_last, [get_property $pin arrival_max_rise])}]
        set trial_slew [expr {max($trial_slew, [get_property $pin slew_max])}]
      }
      if {$trial_slew > $slew_cap || $trial_last > $latest} {
        continue
      }
      set better [expr {$best_first < $floor ? $trial_first > $best_first : ($trial_first >= $floor && $trial_first < $best_first)}]
      if {$better} {
        set best [$db findMaster $master_name]
        set best_first $trial_first
      }
    }
    $inst swapMaster $best

    # Hang a leaf of one or two registers on the nearest leaf net in the window
    # A large leaf buffer with one register comes out early on any master, since a smaller one is
    # faster into so small a load. Its buffer is removed once it drives nothing.
    set registers_only 1
    foreach pin $pins {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set registers_only 0
      }
    }
    if {$best_first < $floor && $kind eq "BUF" && [llength $pins] <= 2 && $registers_only && !$only_thresholds} {
      set target [clock_balance_nearest $arrivals $inst $floor $latest]
      if {$target ne "NULL"} {
        foreach pin $pins {
          set iterm [sta::sta_to_db_pin $pin]
          $iterm disconnect
          $iterm connect $target
        }
        set new_first [clock_balance_first $pins]
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
        }
        puts [format "clock_balance: %s: %s moved to %s, earliest sink %.1f -> %.1f ps" $label $net_name \
          [$target getName] $first $new_first]
        incr moved
        continue
      }
    }
    # Put a buffer ahead of a gate that its own masters cannot hold back
    # The tree builder hangs some gates on the net that feeds the leaf buffers, one stage above
    # their siblings.
    if {$best_first < $floor && $kind eq "ICG" && !$only_thresholds} {
      $inst swapMaster $old
      set added [clock_balance_ahead $inst $pins $floor $latest $slew_cap]
      if {$added ne ""} {
        puts [format "clock_balance: %s: %s, earliest sink of %s %.1f -> %.1f ps" $label $added $net_name \
          $first [clock_balance_first $pins]]
        incr moved
        continue
      }
      $inst swapMaster $best
    }

    # Slow down the buffer that feeds a gate which its own masters cannot hold back
    if {$best_first < $floor && $kind eq "ICG"} {
      set lifted [clock_balance_feed $arrivals $inst $pins $floor $latest $slew_cap $only_thresholds]
      if {$lifted ne "" && $only_thresholds} {
        lassign $lifted feed feed_old behind
        set short [clock_balance_short $behind $hold_floor $setup_floor]
        if {$short ne ""} {
          $feed swapMaster $feed_old
          puts [format "clock_balance: %s: %s stays on %s, since %s" $label [$feed getName] [$feed_old getName] $short]
          set lifted ""
        }
      }
      if {$lifted ne ""} {
        lassign $lifted feed feed_old
        set lifted "[$feed getName] from [$feed_old getName] to [[$feed getMaster] getName]"
        puts [format "clock_balance: %s: %s, earliest sink of %s %.1f -> %.1f ps" $label $lifted $net_name \
          $first [clock_balance_first $pins]]
        incr moved
        continue
      }
    }
    if {$best eq $old} {
      puts [format "clock_balance: %s: %s on %s stays at %.1f ps" $label $net_name [$old getName] $first]
      continue
    }

    # Undo a swap that costs hold or setup on a routed database
    if {$only_thresholds} {
      set short [clock_balance_short $pins $hold_floor $setup_floor]
      if {$short ne ""} {
        $inst swapMaster $old
        puts [format "clock_balance: %s: %s stays on %s, since %s" $label $net_name [$old getName] $short]
        continue
      }
    }
    puts [format "clock_balance: %s: %s from %s to %s, earliest sink %.1f -> %.1f ps" $label $net_name \
      [$old getName] [$best getName] $first $best_first]
    incr moved
  }
  puts "clock_balance: $label: $early leaf nets below the floor, $moved drivers moved"
  return $moved
}

# Put the buffer ahead of a gate that best lifts the gate's sinks
proc clock_balance_ahead {gate pins floor latest slew_cap} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clock_pin [get_pins -of_objects [get_cells [$gate getName]] -filter "direction == input && is_clock"]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  lassign [$gate getLocation] x y
  set name "clock_balance_[$gate getId]"
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $clock_pin -buffer_name $name \
    -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer [[ord::get_db_block] findInst $name]
  if {$buffer eq "NULL"} {
    return ""
  }
  set best ""
  set best_first [clock_balance_first $pins]
  foreach master_name [clock_balance_masters BUF BUFx4f_ASAP7_75t_SL 0] {
    set master [$db findMaster $master_name]
    if {[$master getWidth] > [[$db findMaster BUFx4f_ASAP7_75t_SL] getWidth]} {
      continue
    }
    $buffer swapMaster $master
    set trial_first [clock_balance_first $pins]
    set trial_last 0.0
    set trial_slew 0.0
    foreach pin $pins {
      set trial_last [expr {max($trial_last, [get_property $pin arrival_max_rise])}]
      set trial_slew [expr {max($trial_slew, [get_property $pin slew_max])}]
    }
    if {$trial_slew > $slew_cap || $trial_last > $latest} {
      continue
    }
    set better [expr {$best eq "" || ($best_first < $floor ? $trial_first > $best_first : ($trial_first >= $floor && $trial_first < $best_first))}]
    if {$better} {
      set best $master
      set best_first $trial_first
    }
  }
  if {$best eq ""} {
    set feed_net [[$buffer findITerm A] getNet]
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [[ord::get_db_block] findNet ${name}_net]
    $gate_clock connect $feed_net
    return ""
  }
  $buffer swapMaster $best
  return "$name on [$best getName] put ahead of [$gate getName]"
}

# Move the buffer that feeds a gate to the master that best lifts the gate's sinks
# The buffer must feed gates and registers alone, and every sink behind it must stay no later
# than the latest and under the cap.
proc clock_balance_feed {arrivals gate pins floor latest slew_cap only_thresholds} {
  set db [ord::get_db]
  set feed_net [[$gate findITerm CLK] getNet]
  set feed_driver [$feed_net getFirstOutput]
  if {$feed_driver eq "NULL"} {
    return ""
  }
  set feed [$feed_driver getInst]
  set old [$feed getMaster]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(SL|L|R)$} [$old getName]]} {
    return ""
  }

  # List every sink behind the buffer, which must feed gates and registers alone
  set behind {}
  if {[dict exists $arrivals [$feed_net getName]]} {
    set behind [dict get $arrivals [$feed_net getName]]
  }
  foreach iterm [$feed_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(DFF|SDF)} $load_master]} {
      continue
    }
    if {![string match ICG* $load_master]} {
      return ""
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [dict exists $arrivals [[$out getNet] getName]]} {
        lappend behind {*}[dict get $arrivals [[$out getNet] getName]]
      }
    }
  }

  set best $old
  set best_first [clock_balance_first $pins]
  foreach master_name [clock_balance_masters BUF [$old getName] $only_thresholds] {
    set master [$db findMaster $master_name]
    if {[$master getWidth] > [$old getWidth]} {
      continue
    }
    $feed swapMaster $master
    set trial_last 0.0
    set trial_slew 0.0
    foreach pin $behind {
      set trial_last [expr {max($trial_last, [get_property $pin arrival_max_rise])}]
      set trial_slew [expr {max($trial_slew, [get_property $pin slew_max])}]
    }
    set trial_first [clock_balance_first $pins]
    if {$trial_slew <= $slew_cap && $trial_last <= $latest && $trial_first > $best_first} {
      set best $master
      set best_first $trial_first
    }
  }
  $feed swapMaster $best
  if {$best eq $old} {
    return ""
  }
  return [list $feed $old $behind]
}

# Find the earliest arrival of a list of sinks
proc clock_balance_first {pins} {
  set first ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$first eq "" || $arrival < $first} {
      set first $arrival
    }
  }
  return $first
}

# Find the nearest leaf net of registers driven by a buffer whose sinks all lie inside the window
proc clock_balance_nearest {arrivals inst floor latest} {
  lassign [$inst getLocation] x y
  set nearest NULL
  set nearest_distance 0
  dict for {net_name pins} $arrivals {
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $inst || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest ne "NULL" && $distance >= $nearest_distance} {
      continue
    }
    set last 0.0
    set registers_only 1
    foreach pin $pins {
      set last [expr {max($last, [get_property $pin arrival_max_rise])}]
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set registers_only 0
      }
    }
    if {$registers_only && [clock_balance_first $pins] >= $floor + 5.0 && $last <= $latest - 5.0} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  return $nearest
}

# List the masters that a driver may move to
proc clock_balance_masters {kind old_name only_thresholds} {
  set names {}
  set base [regsub {_(SL|L|R)$} $old_name {}]
  foreach master [get_lib_cells */${kind}x*_ASAP7_75t_*] {
    set name [get_name $master]
    if {![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_(SL|L|R)\$" $name] || $name eq $old_name} {
      continue
    }
    if {$only_thresholds && [regsub {_(SL|L|R)$} $name {}] ne $base} {
      continue
    }
    lappend names $name
  }
  return [lsort -unique $names]
}

# Check the hold of the sinks' data pins at the fast corner and the setup of what they start
proc clock_balance_short {pins hold_floor setup_floor} {
  set cells [get_cells -of_objects $pins]
  set reason ""
  hold_derates fast
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < $hold_floor} {
      set reason [format "%s keeps %.1f ps of hold" [get_full_name $pin] $hold]
      break
    }
  }
  hold_derates flow
  if {$reason ne ""} {
    return $reason
  }
  foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $setup_floor} {
      return [format "%s keeps %.1f ps of setup" [get_full_name $pin] $setup]
    }
  }
  return ""
}
