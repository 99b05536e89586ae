# Bad database: 20 um of the clk root net on M3

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add an M3 path to the wire of the net behind the clk port
set net [[$block findBTerm clk] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  error "check_clock_trunk_low: [$net getName] is not routed in $::env(CASE_IN)"
}
set die [$block getDieArea]
set x [expr {[$die xMin] + [$die dx] / 2}]
set y [expr {[$die yMin] + [$die dy] / 2}]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20 * [$block getDbUnitsPerMicron]}]
$encoder end
puts "check_clock_trunk_low: [$net getName] has 20 um more on M3"

write_db $::env(CASE_OUT)
