# Self-contained constraints of one mode

set mode $::env(VIEWS_MODE)
set out_dir $::env(VIEWS_DIR)
set mode_sdc constraints/quercus_rtr.$mode.sdc
source [file join [file dirname [info script]] libraries.tcl]

# Load the routed block at the aged slow corner
suppress_message STA 1212
foreach library [corner_libraries SS] {
  read_liberty $library
}
read_db $::env(VIEWS_RESULTS)/6_final.odb
read_spef $out_dir/quercus_rtr.SS.spef

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $mode_sdc

# Find the register that each clock's port budgets count from
foreach clock {clk pclk} {
  set reference($clock) [get_full_name [lindex [at_mean_arrival $clock] 3]]
  puts "views: $mode budgets on $clock count from $reference($clock)"
}

# Return a constraints file's lines with each sourced file in its place
# The guard on the technology file goes, since its content is written in. The procedure that
# finds the mean arrival goes too: the clocks are propagated here, and each budget names its register.
proc inline_lines {path} {
  global reference
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  set output {}
  set skipping 0
  foreach line $lines {
    if {$skipping} {
      if {$line eq "\}"} {
        set skipping 0
      }
    } elseif {[regexp {^if \{!\[file exists \S+\]\} \{$} $line]} {
      set skipping 1
    } elseif {[regexp {^source (/opt/signoff/sdc\.tcl)$} $line]} {
      lappend output "# Time the clocks through the built tree" "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^source (\S+)$} $line -> sourced]} {
      lappend output "# From $sourced"
      lappend output {*}[lrange [inline_lines $sourced] 1 end]
    } else {
      foreach clock [array names reference] {
        set pin [string map {[ \\[ ] \\]} $reference($clock)]
        set line [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
      }
      if {[string match *at_mean_arrival* $line]} {
        error "views: no register found for '$line' in $path"
      }
      lappend output $line
    }
  }
  if {$skipping} {
    error "views: unclosed guard in $path"
  }
  return $output
}

# Write the mode under its title and a header line
set lines [inline_lines $mode_sdc]
set sdc [open $out_dir/quercus_rtr.$mode.sdc w]
puts $sdc [lindex $lines 0]
puts $sdc "# Written by scripts/views/sdc.tcl from $mode_sdc and the final database, with every sourced file in place. Do not edit."
puts $sdc [join [lrange $lines 1 end] \n]
close $sdc
puts "views: wrote $out_dir/quercus_rtr.$mode.sdc"
