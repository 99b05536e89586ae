# Monitor keep-out and scan replacement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Size and centre of the monitor keep-out, snapped to sites and rows
# The monitor takes 6% of the outline at 1.25 to 1, which is 40 x 32 um on the planned outline.
set keepout_share 0.06
set keepout_aspect 1.25
set keepout_width [expr {sqrt($keepout_share * $die_width * $die_height * $keepout_aspect)}]
set keepout_height [expr {$keepout_width / $keepout_aspect}]
set centre_x [expr {0.40 * $die_width}]
set centre_y [expr {0.55 * $die_height}]
set site_width 0.054
set row_height 0.27
set x0 [expr {round(($centre_x - $keepout_width / 2) / $site_width) * $site_width}]
set x1 [expr {$x0 + round($keepout_width / $site_width) * $site_width}]
set y0 [expr {round(($centre_y - $keepout_height / 2) / $row_height) * $row_height}]
set y1 [expr {$y0 + round($keepout_height / $row_height) * $row_height}]
set share [expr {100.0 * ($x1 - $x0) * ($y1 - $y0) / ($die_width * $die_height)}]
puts [format "keep-out: %.3f %.3f to %.3f %.3f um, %.1f%% of the outline" $x0 $y0 $x1 $y1 $share]

# Block routing on M1 to M4 over the monitor
set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
}

# Block placement one row and 20 sites further out
# The rails of the rows next to the monitor would otherwise lie on the edge of the routing
# obstruction, where the power grid generator drops them and leaves those cells unpowered.
set margin_x [expr {20 * $site_width}]
set margin_y $row_height
set box [lmap value [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]] {
  expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$box

# Replace flops by scan flops
set scan_replace [file join [file dirname $::env(POST_FLOORPLAN_TCL)] scan_replace.tcl]
if {[file exists $scan_replace]} {
  puts "post_floorplan: sourcing $scan_replace"
  source $scan_replace
}

# Pass on the committed constraints, not the session's
# Scan replacement rebuilds the flops, and OpenSTA drops the pins of removed instances from
# exceptions, which leaves them wider than written. Later stages read the SDC that this
# stage writes, so copy the committed file in its place.
proc orfs_write_sdc {output_file} {
  puts "post_floorplan: writing $::env(QUERCUS_SDC) as $output_file"
  file copy -force $::env(QUERCUS_SDC) $output_file
  file mtime $output_file [clock seconds]
}
