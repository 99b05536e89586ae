# Scan stitching after global placement

set scan_stitch [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  puts "post_global_place: sourcing $scan_stitch"
  source $scan_stitch
}
