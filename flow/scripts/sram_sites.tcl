# SRAM sites of the floorplan
# Computes where each input port's two SRAMs go, from the core area and the SRAM's size, into the
# dict sram_sites (port -> half -> {x y orientation}). The macro script places the SRAMs there,
# and the pin script, which runs before them, keeps the north transmit pins off them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Snap x to the site, M1, M3 and M5 pitches, and y to rows whose M4 tracks meet the macro pins
set x_grid 0.432
set y_grid 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set sram_master fakeregfile_64x64
set sram_master_object [[ord::get_db] findMaster $sram_master]
if {$sram_master_object eq "NULL"} {
  utl::error FLW 904 "no master $sram_master"
}
set sram_width [expr {[$sram_master_object getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_object getHeight] / double($dbu)}]
set sram_sites [dict create]

# West and east columns
# The X and Y ports stack their pairs against their own edge, leaving a strip for the pin
# wiring between the edge and the column. X sits below Y on both edges.
set edge_strip 3.24
set pair_gap 2.16
set west_x [snap [expr {$core_x0 + $edge_strip}] $x_grid]
set east_x [snap [expr {$core_x1 - $edge_strip - $sram_width}] $x_grid]
set lower_y [snap [expr {$core_y0 + 1.08}] $y_grid]
set upper_y [expr {[snap [expr {$core_y1 - $edge_strip - $sram_height}] $y_grid]}]
if {$upper_y + $sram_height > $core_y1 - 1.08} {
  set upper_y [expr {$upper_y - $y_grid}]
}
set step [snap [expr {$sram_height + $pair_gap}] $y_grid]
if {$step < $sram_height + $pair_gap} {
  set step [expr {$step + $y_grid}]
}
foreach {port x orient} [list xm $west_x MY ym $west_x MY xp $east_x R0 yp $east_x R0] {
  if {$port in {xm xp}} {
    dict set sram_sites $port lo [list $x $lower_y $orient]
    dict set sram_sites $port hi [list $x [expr {$lower_y + $step}] $orient]
  } else {
    dict set sram_sites $port lo [list $x [expr {$upper_y - $step}] $orient]
    dict set sram_sites $port hi [list $x $upper_y $orient]
  }
}

# North and south tiles
# Each Z and injection port faces its two SRAMs across a logic channel, the left one
# mirrored so that both pin edges face the channel. The two north tiles sit back to back
# in the middle of the free width, and the injection tile is centred under the keep-out.
set logic_strip 26.0
set channel 26.0
set halo_gap 2.16
set middle_x0 [expr {$west_x + $sram_width + $logic_strip}]
set middle_x1 [expr {$east_x - $logic_strip}]
set middle [expr {($middle_x0 + $middle_x1) / 2}]
set north_y $upper_y
set south_y [snap [expr {$core_y0 + $edge_strip}] $y_grid]

set zm_right [snap [expr {$middle - $halo_gap / 2 - $sram_width}] $x_grid]
set zm_left [snap [expr {$zm_right - $channel - $sram_width}] $x_grid]
set zp_left [snap [expr {$middle + $halo_gap / 2}] $x_grid]
set zp_right [snap [expr {$zp_left + $sram_width + $channel}] $x_grid]
if {$zm_left < $middle_x0 - 0.5 || $zp_right + $sram_width > $middle_x1 + 0.5} {
  utl::error FLW 903 "the north tiles do not fit between the logic strips ($middle_x0 to $middle_x1)"
}
dict set sram_sites zm lo [list $zm_left $north_y MY]
dict set sram_sites zm hi [list $zm_right $north_y R0]
dict set sram_sites zp lo [list $zp_left $north_y MY]
dict set sram_sites zp hi [list $zp_right $north_y R0]

set keepout_x [expr {0.40 * [[$block getDieArea] xMax] / double($dbu)}]
set inj_left [snap [expr {$keepout_x - $channel / 2 - $sram_width}] $x_grid]
set inj_right [snap [expr {$keepout_x + $channel / 2}] $x_grid]
dict set sram_sites inj lo [list $inj_left $south_y MY]
dict set sram_sites inj hi [list $inj_right $south_y R0]
