# Abstract of the final database

set out_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_RESULTS)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the monitor keep-out, the one routing obstruction on each of M1 to M4
set open_layers {M1 M2 M3 M4}
set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict exists $boxes M1]} {
  error "views: no monitor keep-out on M1 in the database"
}
set keepout [lindex [dict get $boxes M1] 0]
foreach layer $open_layers {
  if {![dict exists $boxes $layer] || [dict get $boxes $layer] ne [list $keepout]} {
    error "views: the obstructions on $layer are not the keep-out $keepout"
  }
}
lassign [lmap value $keepout {expr {$value / double($dbu)}}] x0 y0 x1 y1
puts "views: monitor keep-out $x0 $y0 to $x1 $y1 um, open on $open_layers"

# Write the abstract with every layer that the block uses blocked over the die
set raw_name $out_dir/quercus_rtr.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_name
set raw [open $raw_name]
set lines [split [read -nonewline $raw] \n]
close $raw
file delete $raw_name

# Open the keep-out on M1 to M4
# The bloated obstruction of each layer is one rectangle over the die. On the open layers it
# is cut into four that surround the keep-out.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set whole [format "RECT  0 0 %s %s ;" $width $height]
set around [list \
  "RECT  0 0 $width $y0 ;" \
  "RECT  0 $y1 $width $height ;" \
  "RECT  0 $y0 $x0 $y1 ;" \
  "RECT  $x1 $y0 $width $y1 ;"]
set in_obstruction 0
set layer ""
set opened {}
set output {}
foreach line $lines {
  set text [string trim $line]
  if {$text eq "OBS"} {
    set in_obstruction 1
  } elseif {$text eq "END"} {
    set in_obstruction 0
  } elseif {$in_obstruction} {
    regexp {^LAYER (\S+) ;$} $text -> layer
  }
  if {$in_obstruction && $layer in $open_layers && [string match RECT* $text]} {
    if {$text ne $whole} {
      error "views: expected one rectangle over the die on $layer, found '$text'"
    }
    set indent [string range $line 0 [expr {[string first R $line] - 1}]]
    foreach rectangle $around {
      lappend output $indent$rectangle
    }
    lappend opened $layer
    continue
  }
  lappend output $line
}
if {$opened ne $open_layers} {
  error "views: opened the keep-out on '$opened', expected $open_layers"
}

# Write the abstract under a header line
set lef [open $out_dir/quercus_rtr.lef w]
puts $lef "# Abstract of quercus_rtr, written by scripts/views/abstract.tcl from the final database. Do not edit."
puts $lef [join $output \n]
close $lef
puts "views: wrote $out_dir/quercus_rtr.lef"
