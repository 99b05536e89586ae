# Transition repair, then the clock guides above the leaf buffers

source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] grt_slew_repair.tcl]

# Lift the clock legs below M5 to M5 and M6
# Global routing keeps nets above the leaf buffers on M5 to M7 when it first routes them, but its
# layer assignment and the reroutes after repair leave some legs on M2 to M4 (run r11: 153 um on
# 58 nets, 20.7 um of it on the root net), and the detailed router follows the guides. Each such
# leg longer than one routing cell moves to M6 if it runs east-west and to M5 if north-south.
# Every cell of the leg where another guide of the net meets it, and both its ends, get a stack
# of guides from the old layer up, so that pins and branches stay joined.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc post_grt_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF)} [$master getName]]}
}

proc post_grt_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Find the nets above the leaf buffers
set lift_nets {}
set seen [dict create]
foreach port {clk pclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [post_grt_is_sink $iterm]} {
        continue
      }

      # Skip the dummy loads that balance a leaf, which drive nothing
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [post_grt_load_count [$out getNet]] > 0} {
          set drives_tree 1
          lappend nets [$out getNet]
        }
      }
    }
    if {$drives_tree} {
      lappend lift_nets $net
    }
  }
}

# Move each long leg below M5 up
set lifted 0
set lifted_length 0
foreach net $lift_nets {
  set guides [$net getGuides]
  foreach guide $guides {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level > 4 || [$guide getViaLayer] ne $layer} {
      continue
    }
    set box [$guide getBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set cell [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]
    set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
    if {$length <= $cell} {
      continue
    }
    set target_level [expr {$horizontal ? 6 : 5}]
    set target [$tech findRoutingLayer $target_level]

    # Collect the routing cells where the leg meets its ends or another guide
    set joins [list $x1 $y1]
    lappend joins {*}[expr {$horizontal ? [list [expr {$x2 - $cell}] $y1] : [list $x1 [expr {$y2 - $cell}]]}]
    foreach other $guides {
      if {$other eq $guide} {
        continue
      }
      set other_box [$other getBox]
      set ox1 [expr {max($x1, [$other_box xMin])}]
      set oy1 [expr {max($y1, [$other_box yMin])}]
      set ox2 [expr {min($x2, [$other_box xMax])}]
      set oy2 [expr {min($y2, [$other_box yMax])}]
      if {$ox1 >= $ox2 || $oy1 >= $oy2} {
        continue
      }
      for {set x $ox1} {$x < $ox2} {incr x $cell} {
        for {set y $oy1} {$y < $oy2} {incr y $cell} {
          set cx [expr {$x1 + (($x - $x1) / $cell) * $cell}]
          set cy [expr {$y1 + (($y - $y1) / $cell) * $cell}]
          lappend joins $cx $cy
        }
      }
    }

    # Stack guides at each join, then the leg on its new layer
    set done [dict create]
    foreach {cx cy} $joins {
      if {[dict exists $done $cx,$cy]} {
        continue
      }
      dict set done $cx,$cy 1
      set join_box [odb::Rect]
      $join_box init $cx $cy [expr {$cx + $cell}] [expr {$cy + $cell}]
      for {set stack $level} {$stack < $target_level} {incr stack} {
        odb::dbGuide_create $net [$tech findRoutingLayer $stack] [$tech findRoutingLayer [expr {$stack + 1}]] $join_box 0
      }
    }
    odb::dbGuide_create $net $target $target $box 0
    odb::dbGuide_destroy $guide
    incr lifted
    incr lifted_length $length
  }
}
puts [format "post_global_route: %d clock legs lifted to M5 and M6 (%.1f um) on %d nets above the leaf buffers" \
  $lifted [expr {double($lifted_length) / [$block getDbUnitsPerMicron]}] [llength $lift_nets]]
