# Extract the wires of one stage's database with the kit's rules, in a session of its own
#
# QUERCUS_EXTRACT_STAGE names the database, for example 5_3_fillcell; the SPEF goes beside it.
# extract_parasitics drops the detailed router's patches, so this session writes no database.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(QUERCUS_EXTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Give the cut layers the platform's via resistance
# The technology LEF gives every cut layer none, and the platform sets it only for the
# estimates, in kohm per cut.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    [[ord::get_db_tech] findLayer $name] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "extract: via resistance of $cuts cut layers from the platform"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
puts "extract: wrote $::env(RESULTS_DIR)/$stage.spef"
