# Clock insertion delay and skew at the aged slow corner

set results [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : "build/flow/results/asap7/quercus_rtr/base"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set out_dir build/checks/clocks
set insertion_limit 350.0
set skew_limit 80.0
set check_tool check_clocks
source [file join [file dirname [info script]] layout_rules.tcl]

proc cannot_run {message} {
  puts "check_clocks: cannot run: $message"
  puts "check_clocks: 0 passed, 1 failed"
  exit 1
}

# Take the latest database with a clock tree unless one is given
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
} else {
  set odb_file ""
  foreach stage {6_final 5_route 4_cts} {
    if {[file exists $results/$stage.odb]} {
      set odb_file $results/$stage.odb
      break
    }
  }
  if {$odb_file eq ""} {
    cannot_run "no clock tree (no 4_cts, 5_route or 6_final database in $results)"
  }
}
if {![file exists $odb_file]} {
  cannot_run "no database $odb_file"
}
puts "check_clocks: database $odb_file"

# Read the slow libraries and the database
if {[catch {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {LVT RVT SLVT} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "expected one SS library of $group $flavour, found [llength $found]"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_db $odb_file
} message]} {
  cannot_run $message
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that a tree was built
# Before clock tree synthesis each clock port drives its registers and gates directly.
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    cannot_run "no clock port $port"
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG)} $master_name] || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      incr direct
    }
  }
  if {$direct > 0} {
    cannot_run "no clock tree ($port drives $direct registers, gates and macros directly)"
  }
}

# Load the constraints of the functional mode at the aged slow corner
# The technology constraints take the aged late derate from the corner role.
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
if {[catch {
  source $platform/setRC.tcl
  source build/tech/quercus_rtr.tech.tcl
  read_sdc constraints/quercus_rtr.func.sdc
} message]} {
  cannot_run "the constraints stop with: [lindex [split $message \n] 0]"
}
set_propagated_clock [all_clocks]

# Extract the routed wires, or estimate them from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "check_clocks: extracting parasitics of the routed clock nets"
  file mkdir $out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/slow.spef
  read_spef $out_dir/slow.spef
} else {
  puts "check_clocks: estimating parasitics from the placement"
  estimate_parasitics -placement
}

# Collect the register and SRAM clock pins
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set sinks $iterm $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      cannot_run "macro [$inst getName] has no pin $pin_name"
    }
    if {![dict exists $sinks $iterm]} {
      dict set sinks $iterm [sta::find_pin "[$inst getName]/$pin_name"]
    }
  }
}
puts "check_clocks: [dict size $sinks] register and SRAM clock pins"

# Measure the latest arrival of the rising edge at each pin
# Skew is the spread of these late arrivals, so the early and late derates
# do not widen it.
set latencies [dict create clk {} pclk {}]
set unclocked {}
dict for {iterm pin} $sinks {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set root [clock_root $iterm]
  set arrival [get_property $pin arrival_max_rise]
  if {$root ni {clk pclk} || ![string is double -strict $arrival] || $arrival > 1e6} {
    lappend unclocked "$name ($root)"
    continue
  }
  dict lappend latencies $root [list $arrival $name]
}

# Report the registers and the SRAM pins apart
foreach clock {clk pclk} {
  set groups [dict create registers {} SRAM {}]
  foreach item [dict get $latencies $clock] {
    lassign $item arrival name
    dict lappend groups [expr {[string match */?clk $name] ? "SRAM" : "registers"}] $arrival
  }
  dict for {kind values} $groups {
    if {[llength $values]} {
      puts [format "check_clocks: %-4s %-9s %5d pins, %.1f to %.1f ps" $clock $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

# Check each clock
foreach clock {clk pclk} {
  run_check ${clock}_insertion {
    set sorted [lsort -real -index 0 [dict get $latencies $clock]]
    if {[llength $sorted] == 0} {
      error "no pins on $clock"
    }
    lassign [lindex $sorted end] latest latest_pin
    set total 0.0
    foreach item $sorted {
      set total [expr {$total + [lindex $item 0]}]
    }
    verdict ${clock}_insertion [format "%d pins, mean %.1f ps, latest %.1f ps at %s (%.0f at most)" \
      [llength $sorted] [expr {$total / [llength $sorted]}] $latest $latest_pin $insertion_limit] \
      [expr {$latest <= $insertion_limit}]
  }
  run_check ${clock}_skew {
    set sorted [lsort -real -index 0 [dict get $latencies $clock]]
    if {[llength $sorted] == 0} {
      error "no pins on $clock"
    }
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    verdict ${clock}_skew [format "%.1f ps, earliest %.1f ps at %s (%.0f at most)" \
      [expr {$latest - $earliest}] $earliest $earliest_pin $skew_limit] \
      [expr {$latest - $earliest <= $skew_limit}]
  }
}

# Check that every pin has a clock
run_check clocked_pins {
  verdict clocked_pins "[llength $unclocked] pins without clk or pclk [lrange $unclocked 0 2]" [expr {[llength $unclocked] == 0}]
}

puts "check_clocks: $passes passed, $failures failed"
exit [expr {$failures > 0}]
