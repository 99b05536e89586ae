# Bad database: an M3 wire across the monitor keep-out

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Route a net of its own on M3 through the keep-out centre
set x [expr {[$die xMin] + int(0.40 * [$die dx])}]
set y [expr {[$die yMin] + int(0.55 * [$die dy])}]
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set net [odb::dbNet_create $block keepout_intruder]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {$y - $reach}]
$encoder addPoint $x [expr {$y + $reach}]
$encoder end
puts "check_keepout_wire: keepout_intruder runs on M3 at x $x through the keep-out centre"

write_db $::env(CASE_OUT)
