# Clock gates in columns beside their leaf buffer
#
# The tree builder clusters the buffer managers' clock gates four to a leaf buffer. A net that
# drives clock gates lies above the leaf buffers, so its wiring must stay on M5 to M7 beyond pin
# access, but the router joins such a cluster on M2 and M3 because its pins lie 1 to 16 um apart.
# In run r27's clock-layer report 28 of these nets held 37.9 of the 76.17 um below M5. Each
# cluster's gates are therefore placed in one column of adjacent rows, with the leaf buffer
# beside it as close as the cell padding allows, so that the wire joining the pins stays within
# 1 um of them. The gates and the buffer are then FIRM, so that later legalisation moves the
# other cells instead. The flow sources this file inside a procedure, so the tables that its
# procedures share are global.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Index the rows by their y
set ::column_rows [dict create]
set ::column_row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {$::column_row_height == 0} {
    set ::column_row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
  }
  dict lappend ::column_rows $y [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Read the cell padding that legalisation checks
set ::column_pad 0
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set ::column_pad [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * $site_width}]
}

# Record the spans that fixed cells and placement blockages take, padding included
set ::column_taken [dict create]
proc column_take {x1 y1 x2 y2} {
  set height $::column_row_height
  for {set y [expr {($y1 / $height) * $height}]} {$y < $y2} {incr y $height} {
    dict lappend ::column_taken $y [list [expr {$x1 - $::column_pad}] [expr {$x2 + $::column_pad}]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    column_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  column_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Test whether a span is free within one row, padding included
proc column_free {y x1 x2} {
  set x1 [expr {$x1 - $::column_pad}]
  set x2 [expr {$x2 + $::column_pad}]
  if {![dict exists $::column_rows $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::column_rows $y] {
    if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::column_taken $y]} {
    foreach span [dict get $::column_taken $y] {
      if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

proc column_orient {y} {
  return [lindex [lindex [dict get $::column_rows $y] 0] 2]
}

# Find the leaf buffers whose loads are clock gates alone
set clusters {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gates {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [$iterm getInst]
    } else {
      incr other
    }
  }
  if {[llength $gates] >= 2 && $other == 0 && [llength [$net getBTerms]] == 0} {
    lappend clusters [list [$driver getInst] $gates]
  }
}

# Place each cluster where its gates move least
set placed 0
set moved_total 0
set left {}
foreach cluster $clusters {
  lassign $cluster buffer gates
  set count [llength $gates]
  set gate_width [[[lindex $gates 0] getMaster] getWidth]
  set buffer_width [[$buffer getMaster] getWidth]
  lassign [$buffer getLocation] bx by
  set by [expr {($by / $::column_row_height) * $::column_row_height}]
  set best ""
  set best_cost 0
  # Try the column right and left of the buffer, over each run of rows through the buffer's
  # row, with the buffer shifted along its row by up to 32 sites
  foreach side {right left} {
    foreach shift {0 -4 4 -8 8 -16 16 -32 32} {
      set x_buffer [expr {$bx + $shift * $site_width}]
      set gap [expr {2 * $::column_pad}]
      set x_column [expr {$side eq "right" ? $x_buffer + $buffer_width + $gap : $x_buffer - $gate_width - $gap}]
      if {![column_free $by $x_buffer [expr {$x_buffer + $buffer_width}]]} {
        continue
      }
      for {set first [expr {1 - $count}]} {$first <= 0} {incr first} {
        set ok 1
        set ys {}
        for {set k 0} {$k < $count} {incr k} {
          set y [expr {$by + ($first + $k) * $::column_row_height}]
          if {![column_free $y $x_column [expr {$x_column + $gate_width}]]} {
            set ok 0
            break
          }
          lappend ys $y
        }
        if {!$ok} {
          continue
        }
        # Pair gates with rows by their y and cost the move
        set order [lsort -command {apply {{a b} {
          expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
        }}} $gates]
        set cost [expr {abs($shift * $site_width)}]
        foreach gate $order y $ys {
          lassign [$gate getLocation] gx gy
          set cost [expr {$cost + abs($gx - $x_column) + abs($gy - $y)}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x_buffer $x_column $ys $order]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    lappend left [$buffer getName]
    continue
  }
  lassign $best x_buffer x_column ys order
  if {$x_buffer != $bx || [lindex [$buffer getLocation] 1] != $by} {
    $buffer setOrient [column_orient $by]
    $buffer setLocation $x_buffer $by
  }
  $buffer setPlacementStatus FIRM
  column_take $x_buffer $by [expr {$x_buffer + $buffer_width}] [expr {$by + $::column_row_height}]
  foreach gate $order y $ys {
    $gate setOrient [column_orient $y]
    $gate setLocation $x_column $y
    $gate setPlacementStatus FIRM
    column_take $x_column $y [expr {$x_column + $gate_width}] [expr {$y + $::column_row_height}]
  }
  incr placed
  set moved_total [expr {$moved_total + $best_cost}]
}
puts [format "clock_gate_columns: %d of %d clusters of clock gates in columns beside their leaf buffer, %.1f um moved in all" \
  $placed [llength $clusters] [expr {double($moved_total) / $dbu}]]
if {[llength $left]} {
  puts "clock_gate_columns: no free column beside [llength $left] leaf buffers: [lrange $left 0 9]"
}
detailed_placement
