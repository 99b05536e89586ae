# Corner derates for hold repair

# Time clock paths with the fast corner's late derate, or every path with the flow's set again
# OpenSTA keeps one set of derates for every corner of a session, and the flow's set is the
# aged slow one. At the fast corner that delays each capture clock by 6% more than sign-off
# does, so hold repair there buffered paths that sign-off finds met (run r22: 6,812 hold
# buffers after the tree). For hold repair the late derate of clock paths takes the fast
# corner's value. Data paths keep the aged one, because hold repair keeps the setup slack that
# it sees, and setup is judged at the aged slow corner.
proc hold_derates {role} {
  set ::env(SIGNOFF_ROLE) fast
  source build/tech/quercus_rtr.tech.sdc
  set fast_late $tech_cell_late
  unset ::env(SIGNOFF_ROLE)
  source build/tech/quercus_rtr.tech.sdc
  if {$role eq "fast"} {
    set_timing_derate -late -clock -cell_delay $fast_late
  }
}

# Report hold at each corner with that corner's own derates
proc hold_derates_report {label} {
  foreach {corner role} {fast fast slow flow} {
    if {$role eq "fast"} {
      set ::env(SIGNOFF_ROLE) fast
    }
    source build/tech/quercus_rtr.tech.sdc
    unset -nocomplain ::env(SIGNOFF_ROLE)
    set slack [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    puts [format "%s: hold at the %s corner with its own derates, worst slack %.1f ps" $label $corner $slack]
  }
  hold_derates flow
}
