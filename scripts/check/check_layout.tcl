# Floorplan check of the block at any stage

set results [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : "build/flow/results/asap7/quercus_rtr/base"}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/quercus_rtr.limits.toml"}]
set check_tool check_layout
source [file join [file dirname [info script]] layout_rules.tcl]

# Take the latest stage unless a database is given
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
} else {
  set odb_file $results/3_place.odb
  foreach stage {6_final 5_route 4_cts} {
    if {[file exists $results/$stage.odb]} {
      set odb_file $results/$stage.odb
      break
    }
  }
}

# Read the database and the limits
puts "check_layout: database $odb_file"
if {[catch {
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limits_stream [open $limits_file]
  set limits_text [read $limits_stream]
  close $limits_stream
} message]} {
  puts "check_layout: cannot run: $message"
  puts "check_layout: 0 passed, 1 failed"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Count the routed nets, to say what the wire checks saw
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "check_layout: [llength [$block getInsts]] instances, $routed routed nets"

# Check the SLVT share
# Taps, fill and decap have no signal pin and are left out of the count.
run_check slvt_share {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  verdict slvt_share [format "%d of %d logic cells SLVT, %.1f%% (32%% at most)" $slvt $cells $share] [expr {$share <= 32.0}]
}

check_utilisation $block $core $limits_text

# Check the outline ratio
run_check outline {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict outline [format "%.2f x %.2f um, width to height %.3f (1.3 +- 2%%)" [um [$die dx]] [um [$die dy]] $ratio] \
    [expr {abs($ratio / 1.3 - 1.0) <= 0.02}]
}

set keepout [check_keepout_place $block $die]
check_keepout_cells $block $keepout
check_keepout_routing $block $die $keepout

# Check that no wire or via on M1 to M4 enters the monitor's hole
# The hole is the extent of the M1 to M4 obstructions inside the keep-out,
# which lies a row and a few sites inside the placement blockage, where
# the rails of the neighbouring rows may run.
run_check keepout_wires {
  if {[llength $keepout] == 0} {
    error "no keep-out found"
  }
  lassign $keepout x1 y1 x2 y2
  set hole {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[metal_level [$box getTechLayer]] in {1 2 3 4} && [overlap_area $box $x1 $y1 $x2 $y2] > 0} {
      if {[llength $hole] == 0} {
        set hole [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $hole a b c d
        set hole [list [expr {min($a, [$box xMin])}] [expr {min($b, [$box yMin])}] [expr {max($c, [$box xMax])}] [expr {max($d, [$box yMax])}]]
      }
    }
  }
  if {[llength $hole] == 0} {
    set hole $keepout
  }
  lassign $hole hole_left hole_bottom hole_right hole_top

  # Look at the signal and clock wires
  set intruders [dict create]
  set signal_shapes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape kind layer
      if {$kind eq "segment"} {
        lassign [lrange $shape 2 end] ax ay bx by
        set level [metal_level $layer]
        set half [expr {[$layer getWidth] / 2}]
      } else {
        lassign [lrange $shape 3 end] ax ay
        set bx $ax
        set by $ay
        set level [metal_level $layer]
        set half [expr {[$layer getWidth] / 2}]
      }
      if {$level < 1 || $level > 4} {
        continue
      }
      set overlap_x [expr {min(max($ax, $bx) + $half, $hole_right) - max(min($ax, $bx) - $half, $hole_left)}]
      set overlap_y [expr {min(max($ay, $by) + $half, $hole_top) - max(min($ay, $by) - $half, $hole_bottom)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        incr signal_shapes
        dict incr intruders [$net getName]
      }
    }
  }

  # Look at the supply wires
  set supply_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set level [expr {$via eq "NULL" ? 0 : [metal_level [$via getBottomLayer]]}]
        } else {
          set level [metal_level [$sbox getTechLayer]]
        }
        if {$level >= 1 && $level <= 4 && [overlap_area $sbox $hole_left $hole_bottom $hole_right $hole_top] > 0} {
          incr supply_shapes
          dict incr intruders [$net getName]
        }
      }
    }
  }
  set names [lrange [dict keys $intruders] 0 2]
  verdict keepout_wires [format "%d signal and %d supply shapes on M1-M4 in the hole %.1f..%.1f x %.1f..%.1f um %s" \
    $signal_shapes $supply_shapes [um $hole_left] [um $hole_right] [um $hole_bottom] [um $hole_top] $names] \
    [expr {$signal_shapes == 0 && $supply_shapes == 0}]
}

check_pin_sides $block $die
check_macros $block $core

puts "check_layout: $passes passed, $failures failed"
exit [expr {$failures > 0}]
