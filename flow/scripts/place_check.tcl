# Placement checks for CI

source $::env(SCRIPTS_DIR)/load.tcl
set failures {}

proc fail_check {message} {
  global failures
  lappend failures $message
  puts "place_check: FAIL $message"
}

# Load the placed database with the committed constraints
set placed $::env(RESULTS_DIR)/3_place.odb
if {![file exists $placed]} {
  puts "place_check: FAIL no placed database at $placed"
  exit 1
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $placed
puts "place_check: reading $::env(QUERCUS_SDC)"
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(QUERCUS_SDC)} sdc_message]
set sdc_log [utl::teeStringEnd]
if {$sdc_error} {
  fail_check "the constraints stop with: $sdc_message"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Check that every name in the constraints matches something
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no valid objects} $line]} {
    incr unmatched
    puts "place_check: $line"
  }
}
if {$unmatched} {
  fail_check "$unmatched constraint lines match nothing"
} else {
  puts "place_check: every constraint matches"
}

# Check that every endpoint is constrained
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  fail_check "check_setup reports problems"
} else {
  puts "place_check: check_setup is clean"
}

# Check the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail_check "no macros in the design"
}
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail_check "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail_check "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail_check "macro $name is off the manufacturing grid"
  }
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      fail_check "macro $name overlaps the keep-out"
    }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail_check "macro $name overlaps [$other getName]"
    }
  }
}
puts "place_check: [llength $macros] macros checked"

# Check the placement of the standard cells
if {[catch {check_placement -verbose} message]} {
  fail_check "check_placement: $message"
} else {
  puts "place_check: check_placement is clean"
}

# Check that every supply pin is connected and the grid holds together
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  fail_check "[llength $floating] supply pins are unconnected, for example [lrange $floating 0 4]"
} else {
  puts "place_check: every supply pin is connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail_check "check_power_grid $net: $message"
  } else {
    puts "place_check: $net grid is connected"
  }
}

# Verdict
if {[llength $failures]} {
  puts "place_check: [llength $failures] checks failed"
  exit 1
}
puts "place_check: all checks passed"
