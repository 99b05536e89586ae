# Scan chain stitching

# ORFS sources this file inside a procedure, so the procedures below take
# everything they need as arguments.

proc scan_stitch_is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]}
}

proc scan_stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_stitch_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_stitch_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[scan_stitch_is_buffer $master]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set iterm $term
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Return the registers that a flop feeds through logic, leaving out scan pins.
# Anything else that it reaches (a port, a macro, deep logic) is returned as "other".
proc scan_stitch_fanout_flops {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      if {[llength [$net getBTerms]] > 0} {
        lappend found other
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master_name]} {
          if {[[$iterm getMTerm] getName] ni {SI SE}} {
            lappend found $inst
          }
        } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
          lappend found other
        } else {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
              lappend next [$term getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $nets] > 0} {
    lappend found other
  }
  return [lsort -unique $found]
}

# Remove ties and buffers that drive nothing after a pin was moved away
proc scan_stitch_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set removed 0
  set driver [scan_stitch_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]] || [scan_stitch_is_buffer $master]} {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend inputs [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      foreach input $inputs {
        incr removed [scan_stitch_remove_dead $input]
      }
    } else {
      return 0
    }
  }
  odb::dbNet_destroy $net
  return $removed
}

# Step past an input port buffer that feeds nothing else
proc scan_stitch_past_port_buffer {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return $net
  }
  set inst [[lindex $loads 0] getInst]
  if {![scan_stitch_is_buffer [$inst getMaster]]} {
    return $net
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return $net
}

proc scan_stitch_pin_point {bterm} {
  if {[llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order units (x y flops) up one half of a strip and down the other. Each
# half is cut into bands of about four units, taken in alternating x order.
proc scan_stitch_serpentine {units upward} {
  if {[llength $units] == 0} {
    return {}
  }
  set by_y [lsort -real -index 1 $units]
  set low [lindex $by_y 0 1]
  set high [lindex $by_y end 1]
  set bands [expr {max(1, ([llength $units] + 3) / 4)}]
  set band_height [expr {max(1.0, ($high - $low + 1.0) / $bands)}]
  set keyed {}
  foreach unit $units {
    set band [expr {int(([lindex $unit 1] - $low) / $band_height)}]
    if {!$upward} {
      set band [expr {$bands - $band}]
    }
    set x [lindex $unit 0]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach item [lsort -command scan_stitch_band_order $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_stitch_band_order {a b} {
  set difference [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$difference != 0} {
    return $difference
  }
  expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}
}

# Cut units into chains of nearly equal flop count, in x order
proc scan_stitch_partition {units chain_count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set current {}
  set count 0
  set chain 0
  foreach unit [lsort -real -index 0 $units] {
    lappend current $unit
    incr count [llength [lindex $unit 2]]
    if {$chain < $chain_count - 1 && $count >= round(($chain + 1) * double($total) / $chain_count)} {
      lappend chains $current
      set current {}
      incr chain
    }
  }
  lappend chains $current
  while {[llength $chains] < $chain_count} {
    lappend chains {}
  }
  return $chains
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "scan_stitch: stitching scan chains in [$block getName]"

# Collect the placed scan flops and their clock domains
set domains [dict create]
set flop_domain [dict create]
set sync_candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_stitch_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: the clock of [$inst getName] comes from no clock port"
  }
  dict lappend domains $root $inst
  dict set flop_domain $inst $root
  if {[regexp {^(.*(^|\.)u_[^.]*sync[^.]*)\.} [$inst getName] -> wrapper]} {
    lappend sync_candidates $wrapper $inst
  }
}
dict for {root flops} $domains {
  puts "scan_stitch: [llength $flops] scan flops on $root"
}
foreach root [dict keys $domains] {
  if {$root ni {clk pclk}} {
    error "scan_stitch: flops on $root, which has no scan chain"
  }
}

# Keep each synchroniser's stages together
# A first stage must feed its second stage and nothing else, so the second
# stage follows it directly in the chain. Leaving both out would lose them to
# test, and a first stage at the end of a chain would drive scan_out.
set successor [dict create]
set has_predecessor [dict create]
foreach {wrapper inst} $sync_candidates {
  set fanout [scan_stitch_fanout_flops $inst]
  set inside {}
  foreach item $fanout {
    if {$item ne "other" && [string first "$wrapper." [$item getName]] == 0} {
      lappend inside $item
    }
  }
  if {[llength $inside] != 1} {
    continue
  }
  set next [lindex $inside 0]
  if {[llength $fanout] > 1} {
    puts "scan_stitch: warning: synchroniser stage [$inst getName] feeds [llength $fanout] loads"
  }
  dict set successor $inst $next
  dict set has_predecessor $next 1
}
set grouped [dict create]
set units [dict create clk {} pclk {}]
set pairs 0
foreach inst [dict keys $successor] {
  if {[dict exists $has_predecessor $inst]} {
    continue
  }
  set stages [list $inst]
  while {[dict exists $successor [lindex $stages end]] && [dict get $successor [lindex $stages end]] ni $stages} {
    lappend stages [dict get $successor [lindex $stages end]]
  }
  foreach stage $stages {
    dict set grouped $stage 1
  }
  set box [$inst getBBox]
  dict lappend units [dict get $flop_domain $inst] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $stages]
  incr pairs
}
puts "scan_stitch: $pairs synchronisers kept with their second stage right after the first"

# Take each remaining flop as a unit of its own
dict for {root flops} $domains {
  foreach inst $flops {
    if {[dict exists $grouped $inst]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    dict lappend units $root [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [list $inst]]
  }
}

# Cut the domains into chains
# Every chain stays within one clock domain, so no lockup latch is needed.
set clk_chains [scan_stitch_partition [dict get $units clk] 15]
set pclk_chains [scan_stitch_partition [dict get $units pclk] 1]

# Give each clk strip the chain whose scan_in pin is nearest, in x order
set pin_order {}
for {set k 0} {$k < 15} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no port scan_in\[$k\]"
  }
  set point [scan_stitch_pin_point $bterm]
  lappend pin_order [list $k [expr {[llength $point] ? [lindex $point 0] : $k}]]
}
set chain_units [dict create]
foreach pin [lsort -real -index 1 $pin_order] strip $clk_chains {
  dict set chain_units [lindex $pin 0] $strip
}
dict set chain_units 15 [lindex $pclk_chains 0]

# Stitch each chain
set total_length 0
set total_wire 0.0
for {set k 0} {$k < 16} {incr k} {
  set strip [dict get $chain_units $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: the design has no port scan_in\[$k\] or scan_out\[$k\]"
  }
  if {[llength $strip] == 0} {
    error "scan_stitch: chain $k has no flops"
  }

  # Order the strip up one half and down the other
  set by_x [lsort -real -index 0 $strip]
  set half [expr {[llength $by_x] / 2}]
  set left [lrange $by_x 0 [expr {$half - 1}]]
  set right [lrange $by_x $half end]
  set in_point [scan_stitch_pin_point $scan_in]
  set middle [expr {[llength $by_x] ? [lindex $by_x $half 0] * $dbu : 0}]
  if {[llength $in_point] && [lindex $in_point 0] > $middle} {
    set ordered [concat [scan_stitch_serpentine $right 1] [scan_stitch_serpentine $left 0]]
  } else {
    set ordered [concat [scan_stitch_serpentine $left 1] [scan_stitch_serpentine $right 0]]
  }
  set flops {}
  foreach unit $ordered {
    lappend flops {*}[lindex $unit 2]
  }

  # Connect scan_in to the first SI, each QN to the next SI
  set link_net [$scan_in getNet]
  if {$link_net eq "NULL"} {
    set link_net [odb::dbNet_create $block "scan_in_$k"]
    $scan_in connect $link_net
  }
  set link_net [scan_stitch_past_port_buffer $link_net]
  set removed 0
  set wire 0.0
  set previous [scan_stitch_pin_point $scan_in]
  foreach flop $flops {
    set si [$flop findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne "NULL"} {
      $si disconnect
      incr removed [scan_stitch_remove_dead $old_net]
    }
    $si connect $link_net
    set box [$flop getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[llength $previous]} {
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
    set qn [$flop findITerm QN]
    set link_net [$qn getNet]
    if {$link_net eq "NULL"} {
      set link_net [odb::dbNet_create $block "scan_link_[$flop getId]"]
      $qn connect $link_net
    }
  }

  # Drive scan_out from the last QN instead of its tie
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    incr removed [scan_stitch_remove_dead $old_net]
  }
  if {[llength [$link_net getBTerms]] > 0} {
    # The last QN already drives a port, and a net takes one port, so buffer it.
    set port_net [odb::dbNet_create $block "scan_out_$k"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex [split [[[lindex $flops end] getMaster] getName] _] end]] "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $link_net
    [$buffer findITerm Y] connect $port_net
    set link_net $port_net
  }
  $scan_out connect $link_net
  set out_point [scan_stitch_pin_point $scan_out]
  if {[llength $out_point]} {
    set wire [expr {$wire + abs([lindex $out_point 0] - [lindex $previous 0]) + abs([lindex $out_point 1] - [lindex $previous 1])}]
  }

  set wire_um [expr {$wire / $dbu}]
  puts [format "scan_stitch: chain %2d on %-4s %5d flops, %8.1f um of scan wire, %d ties and buffers removed" \
    $k [expr {$k < 15 ? "clk" : "pclk"}] [llength $flops] $wire_um $removed]
  incr total_length [llength $flops]
  set total_wire [expr {$total_wire + $wire_um}]
}
puts [format "scan_stitch: %d flops on 16 chains, %.1f um of scan wire in all" $total_length $total_wire]
