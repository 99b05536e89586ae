# Quercus-RTR boundary and technology

# Derates and transition limits
if {![file exists build/tech/quercus_rtr.tech.sdc]} {
  error "build/tech/quercus_rtr.tech.sdc is missing: run 'make tech' first"
}
source build/tech/quercus_rtr.tech.sdc

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Torus and local ports
set torus_names {xp_* xm_* yp_* ym_* zp_* zm_*}
set torus_inputs [get_ports -filter "direction == input" $torus_names]
set torus_outputs [get_ports -filter "direction == output" $torus_names]
set local_inputs [get_ports -filter "direction == input" {inj_* ej_*}]
set local_outputs [get_ports -filter "direction == output" {inj_* ej_*}]

# APB ports
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

# Resets and test ports by clock
# Scan chains 14 to 0 shift on clk and chain 15 on pclk.
set core_misc_inputs [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_misc_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_misc_inputs [get_ports {presetn scan_in[15]}]
set apb_misc_outputs [get_ports {scan_out[15]}]
