# Libraries of one corner

# Return the cell libraries of every threshold flavour and the SRAM's view at CORNER (SS, TT or FF)
proc corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set names {}
  foreach flavour {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "views: expected one $family $flavour library at $corner in $lib_dir, found [llength $found]"
      }
      lappend names [lindex $found 0]
    }
  }

  # The SRAM has a typical view only, which serves every corner.
  lappend names $lib_dir/fakeregfile_64x64.lib
  return $names
}
