# Routed design report at the aged slow and the fast corner

source $::env(SCRIPTS_DIR)/load.tcl

# Load the routed design in the functional mode, with the tree built
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[file exists $::env(RESULTS_DIR)/6_final.odb] ? "6_final.odb" : "5_route.odb"}]
read_db $::env(RESULTS_DIR)/$database
set ::clock_tree_built 1
read_sdc $::env(QUERCUS_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Extract the wires and give each corner the same parasitics
# The kit has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/route_report.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set report_name $::env(REPORTS_DIR)/quercus_route.rpt
set report [open $report_name w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# Slack at each corner
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
say "== Quercus-RTR after routing, $::env(RESULTS_DIR)/$database, [file tail $::env(QUERCUS_FUNC_SDC)], extracted"
say [format "setup at slow corner: WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
say [format "hold at fast corner: WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
say [format "hold at slow corner: WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]

# Clock arrival at the clk registers and SRAMs, late edge at the slow corner
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival < 1e6} {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
set total 0.0
foreach item $arrivals {
  set total [expr {$total + [lindex $item 0]}]
}
say [format "clk arrival, late edge at slow corner: %d pins, %.1f to %.1f ps (mean %.1f), spread %.1f ps, latest %s" \
  [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {$total / [llength $arrivals]}] \
  [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] [lindex $arrivals end 1]]

# Cells, area and threshold voltages
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
say [format "cells: %d, %.0f um2 of cells, %.0f um2 of macros, %.1f%% of the %.0f um2 core" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
say [format "threshold voltages: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]

# Routing violations left by the detailed router
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_file]} {
  set stream [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  say "detailed routing violations: $violations"
} else {
  say "detailed routing violations: no report at $drc_file"
}

# Electrical limits
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [utl::teeStringEnd]
puts $report $text

# Worst paths
say ""
say "== Worst setup path, slow corner"
utl::teeStringBegin
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew}
puts $report [utl::teeStringEnd]
say ""
say "== Worst hold paths, fast corner"
utl::teeStringBegin
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -format full_clock_expanded
puts $report [utl::teeStringEnd]

close $report
puts "route_report: wrote $report_name"
