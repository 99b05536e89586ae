# Bad database: one pclk register clocked through twelve extra buffers

set check_tool check_clock_late_sink
source [file join [file dirname [info script]] .. .. scripts check layout_rules.tcl]
read_db $::env(CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Pick the first flop behind the pclk tree
set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFHQ)} [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq "pclk"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "check_clock_late_sink: no flop on pclk in $::env(CASE_IN)"
}

# Put the buffers between its leaf net and its clock pin
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set k 0} {$k < 12} {incr k} {
  set buffer [odb::dbInst_create $block $buffer_master "late_sink_buffer_$k"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "late_sink_net_$k"]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "check_clock_late_sink: [$flop getName] clocked through 12 BUFx2"

write_db $::env(CASE_OUT)
