# Buffer SRAM placement

source [file join [file dirname [info script]] sram_sites.tcl]

# Find the SRAMs of each input port by master
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_input_([a-z]+)[./]u_sram_(lo|hi)} [$inst getName] -> port half]} {
    utl::error FLW 901 "SRAM [$inst getName] belongs to no input port"
  }
  dict set srams $port $half $inst
}
foreach port {xp xm yp ym zp zm inj} {
  foreach half {lo hi} {
    if {![dict exists $srams $port $half]} {
      utl::error FLW 902 "input port $port has no $half SRAM"
    }
  }
}
puts "macros: [dict size $srams] input ports, SRAM $sram_width x $sram_height um"

foreach port {xm ym xp yp zm zp inj} {
  foreach half {lo hi} {
    lassign [dict get $sram_sites $port $half] x y orient
    set name [[dict get $srams $port $half] getName]
    puts [format "macros: %-40s %8.3f %8.3f %s" $name $x $y $orient]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
}

# Fix them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    $inst setPlacementStatus FIRM
  }
}

# Keep cells out of the rows between an SRAM under the top edge and the core's edge
# Those rows lie inside the SRAM's power grid halo, which reaches the core's edge, so the core's
# M5 straps stop there, and the SRAM grid's straps cover the SRAM alone. Above the two middle
# SRAMs of the north row the rails then ran 27 um, from x 96.3 to 123.3 um, between core M5
# straps, and run r13 read its worst drop on VDD there (2.76% at a clock buffer at 110.7,
# 163.89 um). Each strip gets a hard placement blockage, at which the tap cell script cuts
# the rows, so that no rail, tap or cell is left in it.
set core_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {$core_top - [$box yMax] >= round(5.4 * $dbu)} {
    continue
  }
  set x0 [expr {[$box xMin] - round(1.08 * $dbu)}]
  set x1 [expr {[$box xMax] + round(1.08 * $dbu)}]
  odb::dbBlockage_create $block $x0 [$box yMax] $x1 $core_top
  puts [format "macros: no cells above %s from x %.2f to %.2f um" [$inst getName] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}

