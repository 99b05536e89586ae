# Clock trunk of clk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "clock_trunk: no net on the clk port"
}
set clock_net [$clock_port getNet]

# Trunk cells and sizes
# A stage covers at most 100 um of wire. Each buffer costs about 25 ps at the slow corner, so
# fewer and longer stages are faster.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set stage_length [expr {100 * $dbu}]
set tap_columns 4
set tap_rows 4
set rounds 10

# Group points around their nearest centre, and move each centre to the mean of its group
proc trunk_cluster {points centres rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set members [lrepeat [llength $centres] {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set c 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $c
          set best_distance $distance
        }
        incr c
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set moved {}
    set kept {}
    foreach centre $centres group $members {
      if {![llength $group]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach i $group {
        set sum_x [expr {$sum_x + [lindex $points $i 0]}]
        set sum_y [expr {$sum_y + [lindex $points $i 1]}]
      }
      lappend moved [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
      lappend kept $group
    }
    set centres $moved
  }
  return [list $centres $kept]
}

# Move a point off the keep-out and the macros, to the nearest free edge
proc trunk_clear {x y obstacles} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# Place one trunk buffer and give it an output net
proc trunk_buffer {name master point input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# Place a chain of buffers from a point towards a target, upright first, in equal stages
proc trunk_chain {prefix count master from to input_net} {
  lassign $from x0 y0
  lassign $to x1 y1
  set upright [expr {abs($y1 - $y0)}]
  set length [expr {$upright + abs($x1 - $x0)}]
  set net $input_net
  set nets {}
  for {set i 1} {$i <= $count} {incr i} {
    set walked [expr {$length * $i / ($count + 1)}]
    if {$walked <= $upright} {
      set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $walked : -$walked)}]]
    } else {
      set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($walked - $upright)}] $y1]
    }
    set net [trunk_buffer ${prefix}_$i $master [trunk_clear {*}$point $::trunk_obstacles] $net]
    lappend nets $net
  }
  return [list $net $nets]
}

# Collect the obstacles with a margin of 2 um
set margin [expr {2 * $dbu}]
set ::trunk_obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::trunk_obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::trunk_obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Sort the gates into small and large
# The tree builder puts two buffers under every gate, about 45 ps, even for six flops. An ICGx4
# drives up to 16 flops within 30 um directly, at 46 ps of transition at worst, so those gated
# nets, on clk and pclk alike, are left to their gate.
set gate_limit 16
set gate_reach [expr {30 * $dbu}]
set skip_nets {}
set large_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set box [$gated_net getTermBBox]
  if {[$gated_net getITermCount] - 1 <= $gate_limit && [$box dx] + [$box dy] <= $gate_reach} {
    lappend skip_nets [$gated_net getName]
  } elseif {[[$inst findITerm CLK] getNet] eq $clock_net} {
    lappend large_gates [$inst findITerm CLK]
  }
}
puts "clock_trunk: [llength $skip_nets] gates drive their flops directly, [llength $large_gates] large gates hang on the trunk"

# Collect the loads of clk that go to the taps
set sinks {}
set points {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $large_gates} {
    lassign [$iterm getAvgXY] found x y
    lappend sinks $iterm
    lappend points [list $x $y]
  }
}
puts "clock_trunk: [llength $sinks] loads on clk for the taps"

# Find the taps, seeded on a grid over the core
set core [$block getCoreArea]
set seeds {}
for {set column 0} {$column < $tap_columns} {incr column} {
  for {set row 0} {$row < $tap_rows} {incr row} {
    lappend seeds [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $tap_columns}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $tap_rows}]]
  }
}
lassign [trunk_cluster $points $seeds $rounds] tap_points tap_members
set tap_points [lmap point $tap_points {trunk_clear {*}$point $::trunk_obstacles}]

# Group the taps by quadrant of the core
set seeds {}
foreach column {0.25 0.75} {
  foreach row {0.25 0.75} {
    lappend seeds [list [expr {[$core xMin] + $column * [$core dx]}] [expr {[$core yMin] + $row * [$core dy]}]]
  }
}
lassign [trunk_cluster $tap_points $seeds $rounds] group_points group_members
set group_points [lmap point $group_points {trunk_clear {*}$point $::trunk_obstacles}]

# Place the root above the pin, level with the lowest group
# The pin must drive this one buffer alone. With more loads the tree builder builds a tree on
# the port net itself and leaves most flops unclocked. At the pin the root drove about 200 um
# of chain wire, and the first repeaters saw up to 76 ps of transition.
set pin_box [$clock_port getBBox]
set root_y [tcl::mathfunc::min {*}[lmap point $group_points {lindex $point 1}]]
set root_point [trunk_clear [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $root_y $::trunk_obstacles]
set root_net [trunk_buffer clk_trunk_root $trunk_master $root_point $clock_net]
lappend skip_nets [$root_net getName]

# Give every path from the root to a group, and from a group to a tap, one number of stages
set root_stages 0
foreach point $group_points {
  set length [expr {abs([lindex $point 0] - [lindex $root_point 0]) + abs([lindex $point 1] - [lindex $root_point 1])}]
  set root_stages [expr {max($root_stages, int(ceil(double($length) / $stage_length)) - 1)}]
}
set tap_stages 0
foreach point $group_points members $group_members {
  foreach tap $members {
    set tap_point [lindex $tap_points $tap]
    set length [expr {abs([lindex $tap_point 0] - [lindex $point 0]) + abs([lindex $tap_point 1] - [lindex $point 1])}]
    set tap_stages [expr {max($tap_stages, int(ceil(double($length) / $stage_length)) - 1)}]
  }
}
puts "clock_trunk: $root_stages repeaters from the root to each group, $tap_stages from a group to each tap"

# Build the chains, the groups and the taps
set tap_nets {}
set group_nets {}
set group 0
foreach point $group_points members $group_members {
  lassign [trunk_chain clk_trunk_group_${group}_repeater $root_stages $trunk_master $root_point $point $root_net] net nets
  set group_net [trunk_buffer clk_trunk_group_$group $trunk_master $point $net]
  lappend group_nets $group_net
  lappend skip_nets {*}[lmap item $nets {$item getName}] [$group_net getName]
  foreach tap $members {
    set tap_point [lindex $tap_points $tap]
    lassign [trunk_chain clk_trunk_tap_${tap}_repeater $tap_stages $trunk_master $point $tap_point $group_net] net nets
    set tap_net [trunk_buffer clk_trunk_tap_$tap $tap_master $tap_point $net]
    lappend skip_nets {*}[lmap item $nets {$item getName}]
    lappend tap_nets $tap_net
    foreach i [lindex $tap_members $tap] {
      set iterm [lindex $sinks $i]
      $iterm disconnect
      $iterm connect $tap_net
    }
    puts [format "clock_trunk: tap %-2d group %d at %6.1f %6.1f um, %4d loads" $tap $group \
      [expr {[lindex $tap_point 0] / double($dbu)}] [expr {[lindex $tap_point 1] / double($dbu)}] \
      [llength [lindex $tap_members $tap]]]
  }
  incr group
}

# Hang each large gate on a buffer of its own at the nearest group point
# The gate and its gated tree then stand in for a tap buffer and a tap tree, so its flops come
# out level with the rest. Moving the gates to the middle of their flops left 64 ps of skew
# against 43 ps where they stand.
set gate_count 0
foreach iterm $large_gates {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set nearest 0
  set nearest_distance -1
  set group 0
  foreach point $group_points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
    incr group
  }
  set gate_net [trunk_buffer clk_trunk_gate_$gate_count $tap_master [lindex $group_points $nearest] [lindex $group_nets $nearest]]
  lappend skip_nets [$gate_net getName]
  $iterm disconnect
  $iterm connect $gate_net
  puts [format "clock_trunk: gate %s on group %d, %.1f um away" [$inst getName] $nearest \
    [expr {$nearest_distance / double($dbu)}]]
  incr gate_count
}

# Leave the trunk to the tree builder as it is
# Without this the tree builder buffers every trunk net again. The nets below a skipped
# net still get their trees, and the latency balance runs from the clk port over all of them.
# The nets go by object, because get_nets finds no name with an escaped bracket.
set skip_objects [lmap name $skip_nets {sta::find_net $name}]
if {"NULL" in $skip_objects || "" in $skip_objects} {
  error "clock_trunk: a trunk net is missing from the timing network"
}
set_cts_config -skip_nets $skip_objects
if {[llength [cts::get_skip_nets]] != [llength $skip_nets]} {
  error "clock_trunk: the tree builder took [llength [cts::get_skip_nets]] of [llength $skip_nets] nets to leave out"
}
puts "clock_trunk: [llength $tap_nets] taps, [llength $skip_nets] nets left out of the tree builder"
