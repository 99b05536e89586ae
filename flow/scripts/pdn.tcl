# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2, which end where the rows end at the keep-out
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Sparse straps on M5 to M7
# Straps stand 10.8 um apart, so that about 150 tracks of M6 and M7 between each pair
# stay free for the clock trunk and the flit buses that cross the keep-out.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.6 -pitch 10.8 -offset 5.4

# Dense mesh on M8 and M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35

# Core vias
# Cuts between M6 and M7 and between M8 and M9 are spread to the deck's spacing, which
# the default via arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: M5 straps across the M4 supply pins, joined to the core's M6 straps
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend sram_masters [$master getName]
    }
  }
}
puts "pdn: macro grid for $sram_masters"
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {1.08 0.81 1.08 0.81}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.0 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
