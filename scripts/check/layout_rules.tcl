# Shared layout rules of the own checks

# The sourcing script sets check_tool, the prefix of every line it prints.
set failures 0
set passes 0

proc verdict {name figure passed} {
  global failures passes check_tool
  if {$passed} {
    incr passes
    set verdict PASS
  } else {
    incr failures
    set verdict FAIL
  }
  puts [format "%s: %-22s %-64s %s" $check_tool $name $figure $verdict]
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

# Check the utilisation
# Until the outline is frozen with the area goal, only the ceiling is held.
proc check_utilisation {block core limits_text} {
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
      verdict utilisation [format "%.1f%% of the core, outline from synthesis at 48%%, ceiling 60%%" $percent] [expr {$percent <= 60.0}]
    }
  }
}

# Find the monitor keep-out
# It is the hard placement blockage over the point 40% from the west edge and 55% up.
proc check_keepout_place {block die} {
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
  return $keepout
}

# Check that the keep-out holds no cell
proc check_keepout_cells {block keepout} {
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
}

# Check the routing obstructions over the keep-out
# The obstructions mark the monitor's hole, which the placement blockage
# surrounds with a margin, so each layer's must be one solid box of 5 to 7%
# of the outline, centred like the keep-out.
proc check_keepout_routing {block die keepout} {
  run_check keepout_routing {
    if {[llength $keepout] == 0} {
      error "no keep-out found"
    }
    lassign $keepout x1 y1 x2 y2
    set centre_x [expr {[$die xMin] + 0.40 * [$die dx]}]
    set centre_y [expr {[$die yMin] + 0.55 * [$die dy]}]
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
      if {[llength $rects] == 0} {
        lappend shares "$layer_name none"
        set complete 0
        continue
      }
      set left [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]]
      set bottom [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
      set right [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]]
      set top [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
      set area [expr {double($right - $left) * ($top - $bottom)}]
      set solid [expr {[covered_area $rects $left $bottom $right $top] / $area}]
      set share [expr {100.0 * $area / ([$die dx] * double([$die dy]))}]
      set offset_x [expr {100.0 * (($left + $right) / 2.0 - $centre_x) / [$die dx]}]
      set offset_y [expr {100.0 * (($bottom + $top) / 2.0 - $centre_y) / [$die dy]}]
      lappend shares [format "%s %.1f%%%s" $layer_name $share [expr {$solid < 0.9999 ? " with gaps" : ""}]]
      if {$solid < 0.9999 || $share < 5.0 || $share > 7.0 || abs($offset_x) > 2.0 || abs($offset_y) > 2.0} {
        set complete 0
      }
    }
    verdict keepout_routing "obstructed [join $shares {, }] of outline (5-7, centred)" $complete
  }
}

# Check the pin sides
proc check_pin_sides {block die} {
  global dbu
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
}

# Check the macros
# The west column is mirrored (MY) and the east one is not (R0). On the north
# and south edges each pair faces across its channel, MY on the left.
proc check_macros {block core} {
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
}

proc metal_level {layer} {
  if {$layer eq "NULL" || ![regexp {^M([0-9]+)$} [$layer getName] -> level]} {
    return 0
  }
  return $level
}

# List the wiring of a net as {segment LAYER x1 y1 x2 y2} along the centre
# line and {via BOTTOM TOP x y}
# Patches (RECT) are left out, because each lies on a segment or via.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set previous {}
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] && $point ne $previous} {
          lappend shapes [list segment [$decoder getLayer] {*}$previous {*}$point]
        }
        set previous $point
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [$decoder getTechVia]
        lappend shapes [list via [$via getBottomLayer] [$via getTopLayer] {*}$previous]
      } \
      $::odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        lappend shapes [list via [$via getBottomLayer] [$via getTopLayer] {*}$previous]
      }
  }
  return $shapes
}
