# Floorplan and scan check of the placed block

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/asap7/quercus_rtr/base/3_place.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/quercus_rtr.limits.toml"}]

set failures 0
set passes 0

proc verdict {name figure passed} {
  global failures passes
  if {$passed} {
    incr passes
    set verdict PASS
  } else {
    incr failures
    set verdict FAIL
  }
  puts [format "check_placed: %-22s %-64s %s" $name $figure $verdict]
}

# Run one check, and fail it if it stops on an error
proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name "could not run: [lindex [split $message \n] 0]" 0
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc overlap_area {box x1 y1 x2 y2} {
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Area of the union of rectangles {x1 y1 x2 y2}, clipped to a window
proc covered_area {rects x1 y1 x2 y2} {
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach rect $rects {
    lassign $rect a b c d
    lappend xs [expr {min(max($a, $x1), $x2)}] [expr {min(max($c, $x1), $x2)}]
    lappend ys [expr {min(max($b, $y1), $y2)}] [expr {min(max($d, $y1), $y2)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach rect $rects {
        lassign $rect a b c d
        if {$cx > $a && $cx < $c && $cy > $b && $cy < $d} {
          set area [expr {$area + double([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

proc flow_setting {text name} {
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[?:\]?=\\s*(\\S.*?)\\s*$" $text -> value]} {
    error "$name is not set in the flow settings"
  }
  return $value
}

proc layer_level {name} {
  if {![regexp {^M([0-9]+)$} $name -> level]} {
    error "$name is not a metal layer"
  }
  return $level
}

proc is_buffer {master} {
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

# Return the input port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer [$inst getMaster]]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set iterm $term
        }
      }
    } else {
      return "none"
    }
  }
  return "none"
}

# Follow a net through buffers and inverters to the scan inputs and ports it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer [$inst getMaster]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            lappend nets [$term getNet]
          }
        }
      }
    }
  }
  return $found
}

# Flops that a flop feeds through logic, scan pins left out; "other" for anything else
proc functional_fanout {flop} {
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
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          continue
        }
        lappend found other
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          if {[[$iterm getMTerm] getName] ni {SI SE}} {
            lappend found $inst
          }
        } elseif {[$master getType] eq "BLOCK"} {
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

# Read the database and the settings
puts "check_placed: database $odb_file"
puts "check_placed: flow settings $config_file, limits $limits_file"
if {[catch {
  read_db $odb_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set config_stream [open $config_file]
  set config_text [read $config_stream]
  close $config_stream
  set limits_stream [open $limits_file]
  set limits_text [read $limits_stream]
  close $limits_stream
} message]} {
  puts "check_placed: cannot read the inputs: $message"
  puts "check_placed: 0 passed, 1 failed"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check that every cell is placed
run_check placement {
  set unplaced {}
  set count 0
  foreach inst [$block getInsts] {
    incr count
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$inst getName]
    }
  }
  verdict placement "[llength $unplaced] of $count instances unplaced [lrange $unplaced 0 2]" [expr {[llength $unplaced] == 0 && $count > 0}]
}

# Check the utilisation
# Until the outline is frozen with the area goal, only the ceiling is held.
run_check utilisation {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  set percent [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  if {[regexp {figure\s*=\s*"core_area_um2"} $limits_text]} {
    verdict utilisation [format "%.1f%% of the core, target 48%% +- 3 at freeze" $percent] [expr {abs($percent - 48.0) <= 3.0}]
  } else {
    verdict utilisation [format "%.1f%% of the core, outline provisional, ceiling 60%%" $percent] [expr {$percent <= 60.0}]
  }
}

# Check the outline ratio and that it matches the settings
run_check outline {
  set ratio [expr {$die_width / $die_height}]
  set settings [flow_setting $config_text DIE_AREA]
  set matches [expr {[llength $settings] == 4 && abs([lindex $settings 2] - [lindex $settings 0] - $die_width) < 0.01 && abs([lindex $settings 3] - [lindex $settings 1] - $die_height) < 0.01}]
  verdict outline [format "%.2f x %.2f um, ratio %.3f (1.3 +- 2%%), DIE_AREA %s" $die_width $die_height $ratio [expr {$matches ? "matches" : "differs"}]] \
    [expr {abs($ratio / 1.3 - 1.0) <= 0.02 && $matches}]
}

# Find the monitor keep-out
# It is the hard placement blockage over the point 40% from the west edge and 55% up.
set keepout {}
run_check keepout_place {
  set centre_x [expr {[$die xMin] + 0.40 * [$die dx]}]
  set centre_y [expr {[$die yMin] + 0.55 * [$die dy]}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x && [$box yMin] <= $centre_y && [$box yMax] >= $centre_y} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $keepout] == 0} {
    verdict keepout_place "no hard placement blockage over the monitor centre" 0
  } else {
    lassign $keepout x1 y1 x2 y2
    set share [expr {100.0 * ($x2 - $x1) * double($y2 - $y1) / ([$die dx] * double([$die dy]))}]
    set offset_x [expr {100.0 * (($x1 + $x2) / 2.0 - $centre_x) / [$die dx]}]
    set offset_y [expr {100.0 * (($y1 + $y2) / 2.0 - $centre_y) / [$die dy]}]
    verdict keepout_place [format "%.1f..%.1f x %.1f..%.1f um, %.1f%% of outline (5-7), centre off by %.1f%%, %.1f%% (2)" \
      [um $x1] [um $x2] [um $y1] [um $y2] $share $offset_x $offset_y] \
      [expr {$share >= 5.0 && $share <= 7.0 && abs($offset_x) <= 2.0 && abs($offset_y) <= 2.0}]
  }
}

# Check that the keep-out holds no cell
run_check keepout_cells {
  if {[llength $keepout] == 0} {
    error "no keep-out found"
  }
  lassign $keepout x1 y1 x2 y2
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlap_area [$inst getBBox] $x1 $y1 $x2 $y2] > 0} {
      lappend inside [$inst getName]
    }
  }
  verdict keepout_cells "[llength $inside] cells inside [lrange $inside 0 2]" [expr {[llength $inside] == 0}]
}

# Check the routing obstructions over the keep-out
run_check keepout_routing {
  if {[llength $keepout] == 0} {
    error "no keep-out found"
  }
  lassign $keepout x1 y1 x2 y2
  set shares {}
  set complete 1
  foreach layer_name {M1 M2 M3 M4} {
    set rects {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name && [overlap_area $box $x1 $y1 $x2 $y2] > 0} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set share [expr {100.0 * [covered_area $rects $x1 $y1 $x2 $y2] / (double($x2 - $x1) * ($y2 - $y1))}]
    lappend shares [format "%s %.0f%%" $layer_name $share]
    if {$share < 99.99} {
      set complete 0
    }
  }
  verdict keepout_routing "obstructed [join $shares {, }]" $complete
}

# Check the pin sides
run_check pin_sides {
  set wrong {}
  set counts [dict create west 0 east 0 north 0 south 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[regexp {^(xm|ym)_} $name]} {
      set expected west
    } elseif {[regexp {^(xp|yp)_} $name]} {
      set expected east
    } elseif {[regexp {^(zp|zm)_} $name]} {
      set expected north
    } elseif {[regexp {^(inj_|ej_|apb_|scan_)} $name] || $name in {clk pclk rst_n presetn}} {
      set expected south
    } else {
      lappend wrong "$name (no side)"
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "$name (no pin)"
      continue
    }
    set box [$bterm getBBox]
    set distances [list \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side ""
    set nearest ""
    foreach {edge distance} $distances {
      if {$nearest eq "" || $distance < $nearest} {
        set side $edge
        set nearest $distance
      }
    }
    if {$nearest > $dbu} {
      lappend wrong "$name (off the edge)"
    } elseif {$side ne $expected} {
      lappend wrong "$name ($side)"
    } else {
      dict incr counts $side
    }
  }
  verdict pin_sides "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north], south [dict get $counts south], [llength $wrong] wrong [lrange $wrong 0 2]" \
    [expr {[llength $wrong] == 0}]
}

# Check the macros
# The west column is mirrored (MY) and the east one is not (R0). On the north
# and south edges each pair faces across its channel, MY on the left.
run_check macros {
  set edges [dict create west {} east {} north {} south {}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "no macros"
  }

  # Take the columns as the macros within one macro width of the westmost and eastmost
  set west_edge [lindex [lsort -integer [lmap inst $macros {[$inst getBBox] xMin}]] 0]
  set east_edge [lindex [lsort -integer [lmap inst $macros {[$inst getBBox] xMax}]] end]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] - $west_edge < [$box getDX]} {
      set side west
    } elseif {$east_edge - [$box xMax] < [$box getDX]} {
      set side east
    } elseif {([$box yMin] + [$box yMax]) / 2 > $centre_y} {
      set side north
    } else {
      set side south
    }
    dict lappend edges $side [list [$box xMin] $inst]
  }
  set wrong {}
  set total 0
  dict for {edge macros} $edges {
    set index 0
    foreach item [lsort -integer -index 0 $macros] {
      set inst [lindex $item 1]
      switch -- $edge {
        west { set expected MY }
        east { set expected R0 }
        default { set expected [expr {$index % 2 ? "R0" : "MY"}] }
      }
      if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName] [$inst getOrient] on $edge"
      }
      incr index
      incr total
    }
  }
  set layout [expr {[llength [dict get $edges west]] == 4 && [llength [dict get $edges east]] == 4 && [llength [dict get $edges north]] == 4 && [llength [dict get $edges south]] == 2}]
  verdict macros "$total macros (14), west [llength [dict get $edges west]] east [llength [dict get $edges east]] north [llength [dict get $edges north]] south [llength [dict get $edges south]], [llength $wrong] misoriented [lrange $wrong 0 1]" \
    [expr {$total == 14 && $layout && [llength $wrong] == 0}]
}

# Check the routing layers in the flow settings
run_check routing_layers {
  set lowest [flow_setting $config_text MIN_ROUTING_LAYER]
  set highest [flow_setting $config_text MAX_ROUTING_LAYER]
  set clock_lowest [flow_setting $config_text MIN_CLK_ROUTING_LAYER]
  foreach name [list $lowest $highest $clock_lowest] {
    if {[$tech findLayer $name] eq "NULL"} {
      error "layer $name is not in the technology"
    }
  }
  verdict routing_layers "signals $lowest-$highest (M2-M7 at most, top M7), clocks from $clock_lowest" \
    [expr {[layer_level $lowest] >= 2 && [layer_level $lowest] <= [layer_level $highest] && $highest eq "M7"}]
}

# Collect the registers
set scan_flops {}
set other_flops {}
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASRHQN* $master_name]} {
    incr excluded
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    lappend other_flops "[$inst getName] ($master_name)"
  }
}

# Check that every register but the reset synchronisers is a scan flop
run_check scan_flops {
  set loose 0
  foreach inst $scan_flops {
    if {[clock_root [$inst findITerm SE]] ne "scan_en"} {
      incr loose
    }
  }
  verdict scan_flops "[llength $scan_flops] scan flops ($loose without scan_en), $excluded reset synchroniser flops, [llength $other_flops] others [lrange $other_flops 0 1]" \
    [expr {[llength $scan_flops] > 0 && [llength $other_flops] == 0 && $loose == 0}]
}

# Walk the chains from scan_in to scan_out
set chain_of [dict create]
set successor [dict create]
set chain_faults {}
set chain_lengths {}
run_check scan_chains {
  for {set k 0} {$k < 16} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$k\]"] eq "NULL"} {
      error "no port scan_in\[$k\] or scan_out\[$k\]"
    }
    set loads [scan_loads [$scan_in getNet]]
    set previous "scan_in\[$k\]"
    set previous_name $previous
    set length 0
    set roots {}
    while 1 {
      if {[llength $loads] != 1} {
        lappend chain_faults "chain $k: $previous_name reaches [llength $loads] scan inputs or ports"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$k\]"} {
          lappend chain_faults "chain $k ends on $item"
        }
        break
      }
      if {[dict exists $chain_of $item]} {
        lappend chain_faults "chain $k: [$item getName] is already on chain [dict get $chain_of $item]"
        break
      }
      dict set chain_of $item $k
      if {$previous ni [list "scan_in\[$k\]"]} {
        dict set successor $previous $item
      }
      incr length
      lappend roots [clock_root [$item findITerm CLK]]
      set previous $item
      set previous_name [$item getName]
      set loads [scan_loads [[$item findITerm QN] getNet]]
    }
    if {$length > 0 && [string match scan_out* [lindex $loads 0 1]]} {
      dict set successor $previous end
    }
    set roots [lsort -unique $roots]
    set expected [expr {$k < 15 ? "clk" : "pclk"}]
    if {$length > 0 && $roots ne $expected} {
      lappend chain_faults "chain $k is clocked by [join $roots {, }], not $expected"
    }
    lappend chain_lengths $length
  }
  set missing 0
  foreach inst $scan_flops {
    if {![dict exists $chain_of $inst]} {
      incr missing
    }
  }
  set sorted [lsort -integer $chain_lengths]
  verdict scan_chains "lengths [join $chain_lengths { }], $missing flops on no chain" \
    [expr {[llength $chain_faults] == 0 && $missing == 0}]
  foreach fault [lrange $chain_faults 0 9] {
    puts "check_placed:   $fault"
  }
}

# Check each synchroniser stage
# A stage inside a u_*sync* wrapper that feeds another flop of the same
# wrapper must feed only that flop, by logic and by scan.
run_check scan_synchronisers {
  set stages 0
  set faults {}
  foreach inst $scan_flops {
    if {![regexp {^(.*(^|\.)u_[^.]*sync[^.]*)\.} [$inst getName] -> wrapper]} {
      continue
    }
    set fanout [functional_fanout $inst]
    set inside {}
    foreach item $fanout {
      if {$item ne "other" && [string first "$wrapper." [$item getName]] == 0} {
        lappend inside $item
      }
    }
    if {[llength $inside] == 0} {
      continue
    }
    incr stages
    if {[llength $fanout] != 1} {
      lappend faults "[$inst getName] feeds [llength $fanout] loads by logic"
    } elseif {![dict exists $successor $inst] || [dict get $successor $inst] ne [lindex $inside 0]} {
      set next [expr {[dict exists $successor $inst] ? [dict get $successor $inst] : "nothing"}]
      lappend faults "[$inst getName] shifts into [expr {$next in {nothing end} ? $next : [$next getName]}]"
    }
  }
  verdict scan_synchronisers "$stages stages that feed a next stage, [llength $faults] wrong [lrange $faults 0 1]" \
    [expr {[llength $faults] == 0}]
}

puts "check_placed: $passes passed, $failures failed"
exit [expr {$failures > 0}]
