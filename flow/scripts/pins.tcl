# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# List one bundle's ports in bit order
proc bundle_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 911 "no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Return a ready pin's name if the design has that port
# The ready pins sit beside each bundle's credit pins. The final check below still catches any
# port that no bundle takes.
proc ready_port {name} {
  return [expr {[[ord::get_db_block] findBTerm $name] eq "NULL" ? {} : [list $name]}]
}

proc receive_bundle {direction} {
  return [bundle_ports [list \
    ${direction}_rx_valid ${direction}_rx_head ${direction}_rx_tail ${direction}_rx_vc* ${direction}_rx_data* \
    ${direction}_rx_credit ${direction}_rx_credit_vc* {*}[ready_port ${direction}_rx_ready]]]
}

proc transmit_bundle {direction} {
  return [bundle_ports [list \
    ${direction}_tx_valid ${direction}_tx_head ${direction}_tx_tail ${direction}_tx_vc* ${direction}_tx_data* \
    ${direction}_tx_credit ${direction}_tx_credit_vc* {*}[ready_port ${direction}_tx_ready]]]
}

proc torus_bundle {direction} {
  return [concat [receive_bundle $direction] [transmit_bundle $direction]]
}

# Spread pins evenly over a span of one edge, on that edge's layer tracks
proc place_span {names edge from to} {
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / $dbu}]
  set offset 0.012
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $pitch} {
    utl::error FLW 912 "$count pins do not fit on $edge from $from to $to um"
  }
  set die [$block getDieArea]
  set width [expr {[$die xMax] / $dbu}]
  set height [expr {[$die yMax] / $dbu}]
  set length 0.192
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $along] }
      east  { set location [list [expr {$width - $length / 2}] $along] }
      south { set location [list $along [expr {$length / 2}]] }
      north { set location [list $along [expr {$height - $length / 2}]] }
    }
    set size [expr {$edge in {west east} ? [list $length 0.024] : [list 0.024 $length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %4d on %-5s from %7.2f to %7.2f um (%s to %s)" $count $edge $from $to [lindex $names 0] [lindex $names end]]
}

# West edge: X- below Y-
set half_height [expr {$die_height / 2}]
place_span [torus_bundle xm] west 2.0 [expr {$half_height - 1.0}]
place_span [torus_bundle ym] west [expr {$half_height + 1.0}] [expr {$die_height - 2.0}]

# East edge: X+ below Y+
place_span [torus_bundle xp] east 2.0 [expr {$half_height - 1.0}]
place_span [torus_bundle yp] east [expr {$half_height + 1.0}] [expr {$die_height - 2.0}]

# North edge: each Z port's receive pins over the channel of its SRAM tile, its transmit pins
# beside the tile, off the SRAMs
# A pin above an SRAM reaches its cells only over the SRAM, where M1 to M4 are blocked and the
# SRAM's straps take M5, or through the rows above it, which hold no cells. In runs r18 and r19,
# with the Z+ transmit pins spread over the channel, the upper SRAM and the area east of it, the
# Z+ output's logic lay on both sides of that SRAM, and global routing detoured 319 nets that
# crossed it. The receive pins now lie over the channel, where the input register sits, and the
# transmit pins over the free width beside the tile: Z- to the west, Z+ to the east. Each bundle
# keeps its bit order.
source [file join [file dirname [info script]] sram_sites.tcl]
set block_strip 1.08
foreach port {zm zp} {
  foreach half {lo hi} {
    set x0 [lindex [dict get $sram_sites $port $half] 0]
    set ${port}_${half}_x0 $x0
    set ${port}_${half}_x1 [expr {$x0 + $sram_width}]
  }
}
set north_pitch 0.25
set zm_transmit [transmit_bundle zm]
set zp_transmit [transmit_bundle zp]
set zm_transmit_x1 [expr {$zm_lo_x0 - $block_strip - 1.0}]
set zp_transmit_x0 [expr {$zp_hi_x1 + $block_strip + 1.0}]
place_span $zm_transmit north [expr {$zm_transmit_x1 - $north_pitch * [llength $zm_transmit]}] $zm_transmit_x1
place_span [receive_bundle zm] north [expr {$zm_lo_x1 + $block_strip + 1.0}] [expr {$zm_hi_x0 - $block_strip - 1.0}]
place_span [receive_bundle zp] north [expr {$zp_lo_x1 + $block_strip + 1.0}] [expr {$zp_hi_x0 - $block_strip - 1.0}]
place_span $zp_transmit north $zp_transmit_x0 [expr {$zp_transmit_x0 + $north_pitch * [llength $zp_transmit]}]

# South edge, west to east: scan inputs, injection, core clock and reset, ejection, APB, scan outputs
place_span [bundle_ports {scan_in* scan_en scan_mode}] south [expr {0.05 * $die_width}] [expr {0.20 * $die_width}]
place_span [bundle_ports [list inj_valid inj_head inj_tail inj_vc* inj_data* inj_credit inj_credit_vc* {*}[ready_port inj_ready]]] south \
  [expr {0.21 * $die_width}] [expr {0.47 * $die_width}]
place_span [bundle_ports {clk rst_n}] south [expr {0.48 * $die_width}] [expr {0.50 * $die_width}]
place_span [bundle_ports [list ej_valid ej_head ej_tail ej_vc* ej_data* ej_credit ej_credit_vc* {*}[ready_port ej_ready]]] south \
  [expr {0.51 * $die_width}] [expr {0.74 * $die_width}]
place_span [bundle_ports {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}] south \
  [expr {0.75 * $die_width}] [expr {0.90 * $die_width}]
place_span [bundle_ports {scan_out*}] south [expr {0.91 * $die_width}] [expr {0.95 * $die_width}]

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 913 "ports left unplaced: [lrange $unplaced 0 9]"
}
