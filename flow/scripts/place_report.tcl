# Placement report at the aged slow corner

source $::env(SCRIPTS_DIR)/load.tcl

# Load the placed design in the functional mode
# The flow's own constraints leave scan_en free, so the report reads the sign-off mode instead.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(QUERCUS_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report_name $::env(REPORTS_DIR)/quercus_place.rpt
set report [open $report_name w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Slack at the slow corner
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
say "== Quercus-RTR after placement, $::env(RESULTS_DIR)/3_place.odb, [file tail $::env(QUERCUS_FUNC_SDC)]"
say [format "setup at slow corner: WNS %.1f ps, TNS %.1f ps (aged derates, OCV, 35 ps uncertainty)" $setup_wns $setup_tns]
if {abs($hold_wns) > 1e9} {
  say "hold at fast corner before the clock tree: no constrained paths"
} else {
  say [format "hold at fast corner before the clock tree: WNS %.1f ps (ideal clocks)" $hold_wns]
}

# Cells, area and threshold voltages
set counts [dict create R 0 L 0 SL 0]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
say [format "cells: %d, %.0f um2 of cells, %.0f um2 of macros, %.1f%% of the %.0f um2 core" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
say [format "threshold voltages: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT, the specification allows 32%%)" \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]

# Windows around each input port's SRAM pair and logic
# West and east pairs get their 26 um logic strip, north and south tiles their channel
# and 10 um towards the centre.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_input_([a-z]+)[./]u_sram_} [$inst getName] -> port]} {
    dict lappend srams $port $inst
  }
}
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set strip 26.0
set reach 10.0
say ""
say [format "%-5s %-34s %9s %9s %6s %10s" port window "cells um2" "free um2" util "own cells"]
dict for {port pair} $srams {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach inst $pair {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  if {$x1 - $x0 < 20} {
    if {$centre_x < $die_x1 / 2} {
      set x1 [expr {$x1 + $strip}]
    } else {
      set x0 [expr {$x0 - $strip}]
    }
  } elseif {$centre_y > $die_y1 / 2} {
    set y0 [expr {$y0 - $reach}]
  } else {
    set y1 [expr {$y1 + $reach}]
  }

  # Sum cell area in the window, and the free area left by macros and blockages
  set used 0.0
  set own 0
  set own_inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inside [expr {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1}]
    if {$inside} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[string match "u_input_${port}.*" [$inst getName]]} {
      incr own
      incr own_inside $inside
    }
  }
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set overlap_x [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
      set overlap_y [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set free [expr {$free - $overlap_x * $overlap_y}]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set overlap_x [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
    set overlap_y [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set free [expr {$free - $overlap_x * $overlap_y}]
    }
  }
  say [format "%-5s %6.1f %6.1f to %6.1f %6.1f %9.0f %9.0f %5.1f%% %4d of %4d" \
    $port $x0 $y0 $x1 $y1 $used $free [expr {100.0 * $used / max($free, 1.0)}] $own_inside $own]
}

# Worst paths by group at the slow corner
group_path -name input_to_register -from [all_inputs -no_clocks]
group_path -name register_to_output -to [all_outputs]
group_path -name sram_read -from [get_cells -of_objects [get_pins */rclk]]
say ""
say "== Worst setup path of each group, slow corner"
utl::teeStringBegin
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
set text [utl::teeStringEnd]
puts $report $text

# SRAM to output register paths
say ""
say "== SRAM read to output register, worst five, slow corner"
# Find the register behind each output, through the port buffers
set output_registers [get_fanin -to [all_outputs] -startpoints_only -only_cells]
say "output registers found: [llength $output_registers]"
utl::teeStringBegin
report_checks -path_delay max -scenes slow -from [get_cells -of_objects [get_pins */rclk]] \
  -to $output_registers -group_path_count 5 -endpoint_path_count 1 -format end
set text [utl::teeStringEnd]
puts $report $text
utl::teeStringBegin
report_checks -path_delay max -scenes slow -from [get_cells -of_objects [get_pins */rclk]] \
  -to $output_registers -format full_clock_expanded -fields {fanout capacitance slew}
set text [utl::teeStringEnd]
puts $report $text

# Worst path overall
say ""
say "== Worst setup path, slow corner"
utl::teeStringBegin
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew}
set text [utl::teeStringEnd]
puts $report $text

close $report
puts "place_report: wrote $report_name"

# Write the DEF for the layout picture
write_def $::env(RESULTS_DIR)/3_place.def
