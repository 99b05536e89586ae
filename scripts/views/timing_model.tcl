# Liberty model of the block at one corner

set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)
source [file join [file dirname [info script]] libraries.tcl]

# Load the routed block at this corner alone
# With several corners loaded, the fast model would get the slow clock-to-output.
suppress_message STA 1212
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_RESULTS)/6_final.odb
read_spef $out_dir/quercus_rtr.$corner.spef

# Read the functional mode without input drivers
# write_timing_model counts the clock port's driving cell into every arc.
read_sdc $out_dir/quercus_rtr.func.model.sdc

# Report the worst paths of each clock
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Write the model under a header line
set raw_name $out_dir/quercus_rtr_$corner.raw.lib
write_timing_model -library_name quercus_rtr_$corner -cell_name quercus_rtr $raw_name
set raw [open $raw_name]
set text [read $raw]
close $raw
file delete $raw_name
set lib [open $out_dir/quercus_rtr_$corner.lib w]
puts $lib "/* Timing model of quercus_rtr at $corner, written by scripts/views/timing_model.tcl from the final database in the functional mode. Do not edit. */"
puts -nonewline $lib $text
close $lib
puts "views: wrote $out_dir/quercus_rtr_$corner.lib"

# Report the mean clock arrival at the registers, which the port budgets count from
source /opt/signoff/sdc.tcl
foreach clock {clk pclk} {
  puts [format "views: mean arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
