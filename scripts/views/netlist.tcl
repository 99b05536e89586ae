# Final netlists

set out_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_RESULTS)/6_final.odb

# List the cells without signal pins: fill, decap and taps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

# Write the logic alone, and every cell with its supply pins
write_verilog -remove_cells $physical $out_dir/quercus_rtr.v
puts "views: wrote $out_dir/quercus_rtr.v without [llength $physical] cell types that have no signal pin"
write_verilog -include_pwr_gnd $out_dir/quercus_rtr.pg.v
puts "views: wrote $out_dir/quercus_rtr.pg.v"
