# Wire parasitics

# Read the platform's layer and wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# Add the supply layers' resistance, the routing layers and the clock wire estimate
if {![file exists $::env(QUERCUS_TECH_TCL)]} {
  error "parasitics: $::env(QUERCUS_TECH_TCL) is missing, run 'make tech' first"
}
source $::env(QUERCUS_TECH_TCL)
