# Bad database: one scan flop with its scan enable tied low

set check_tool check_scan_enable_tied
source [file join [file dirname [info script]] .. .. scripts check layout_rules.tcl]
read_db $::env(CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Take the first flop of chain 0
lassign [lindex [scan_loads [[$block findBTerm "scan_in\[0\]"] getNet]] 0] kind flop
if {$kind ne "flop"} {
  error "check_scan_enable_tied: scan_in\[0\] reaches no scan flop in $::env(CASE_IN)"
}

# Tie its SE low with a tie cell of its own
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_enable_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set tie_net [odb::dbNet_create $block scan_enable_tie_net]
[$tie findITerm L] connect $tie_net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $tie_net
puts "check_scan_enable_tied: SE of [$flop getName] tied low"

write_db $::env(CASE_OUT)
