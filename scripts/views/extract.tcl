# Parasitics of the final database

set results $::env(VIEWS_RESULTS)
set out_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the routed block with the platform's layer and via resistance
# One cell library sets the units that the platform's resistance script is written in.
read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] 0]
read_db $results/6_final.odb
source $platform_dir/setRC.tcl

# Extract once with the kit's rules
# The kit has one set of rules, so every corner gets the same wires, as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write one file for each corner
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $out_dir/quercus_rtr.$corner.spef
  puts "views: wrote $out_dir/quercus_rtr.$corner.spef"
}
