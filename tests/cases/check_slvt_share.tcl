# Bad database: every logic cell swapped to its SLVT twin

read_db $::env(CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap each RVT and LVT cell for the SLVT cell of the same function
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "check_slvt_share: $swapped cells swapped to SLVT"

write_db $::env(CASE_OUT)
