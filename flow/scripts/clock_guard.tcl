# Setup guard of the routed leaf balance

# Note the master of every buffer and clock gate, before a call of clock_balance
proc clock_guard_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      dict set masters [$inst getName] $master
    }
  }
  return $masters
}

# Undo the balance's swaps on the clock paths of the worst setup path
# A leaf that comes later gives the paths that its registers start less time. The checks of
# clock_balance_short see the setup of each moved register's outputs, but in run r33 the
# routed balance still took the worst slack from -18.2 to -27.6 ps, by the swap of
# clkbuf_1_0__f_clk_trunk_tap_5 from SLVT to RVT. While the worst slack lies below the floor,
# the drivers that the balance gave another master since the snapshot, on the clock paths of
# the worst path's two registers up to six stages up the tree, go back one at a time, the one
# nearest the register first; a driver moved from SLVT to RVT goes to LVT before it goes back.
proc clock_guard {label snapshot wns_floor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set moves [dict create]
  dict for {name old_name} $snapshot {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $old_name} {
      dict set moves $name $old_name
    }
  }
  set undone 0
  while {[dict size $moves]} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$wns >= $wns_floor} {
      break
    }
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set found ""
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      for {set level 0} {$level < 6 && $inst ne "NULL" && $found eq ""} {incr level} {
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL"} {
          set clock_iterm [$inst findITerm A]
        }
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
          break
        }
        set driver [[$clock_iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[dict exists $moves [$inst getName]]} {
          set found $inst
        }
      }
    }
    if {$found eq ""} {
      puts [format "clock_guard: %s: worst slack %.1f ps, on no moved clock path" $label $wns]
      break
    }
    set old_name [dict get $moves [$found getName]]
    set current [[$found getMaster] getName]
    set back $old_name
    if {[string match *_R $current] && [string match *_SL $old_name]} {
      set back [regsub {_R$} $current _L]
    }
    puts [format "clock_guard: %s: worst slack %.1f ps, %s back from %s to %s" $label $wns [$found getName] \
      $current $back]
    $found swapMaster [$db findMaster $back]
    if {$back eq $old_name} {
      dict unset moves [$found getName]
    }
    incr undone
  }
  puts [format "clock_guard: %s: %d swaps undone, worst slack %.1f ps" $label $undone \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return $undone
}
