# Clock pin transitions of one mode at one corner

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out_dir $::env(VIEWS_DIR)
set limit 50.0
source [file join [file dirname [info script]] libraries.tcl]

# Load the routed block at this corner alone
suppress_message STA 1212
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_RESULTS)/6_final.odb
read_spef $out_dir/quercus_rtr.$corner.spef
read_sdc $out_dir/quercus_rtr.$mode.sdc
set_propagated_clock [all_clocks]

# Collect the clock nets
# The tree's own nets are marked as clock nets, and each sink's net is added in case a gated
# branch is not.
set block [ord::get_db_block]
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set nets [$net getName] $net
  }
}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
if {[dict size $nets] == 0} {
  error "clock_slew: no clock nets in [$block getName]"
}

# Find the worst transition on any pin of those nets
set worst 0.0
set worst_pin ""
set pins 0
set over {}
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
}
if {$pins == 0} {
  error "clock_slew: no clock pin has a transition"
}

# Report the figure and every pin over the limit
set report [open $out_dir/clock_slew_${mode}_$corner.txt w]
set line [format "clock_slew: %s %s: worst %.1f ps at %s, %d clock pins on %d nets, %d over %.0f ps" \
  $mode $corner $worst $worst_pin $pins [dict size $nets] [llength $over] $limit]
puts $line
puts $report $line
foreach item [lsort -real -decreasing -index 0 $over] {
  puts $report [format "  %.1f ps %s" {*}$item]
}
close $report
