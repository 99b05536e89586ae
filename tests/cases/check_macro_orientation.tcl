# Bad placed database: a west macro in R0

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Turn the westmost macro to R0, in place
set westmost ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {$westmost eq "" || [[$inst getBBox] xMin] < [[$westmost getBBox] xMin]} {
    set westmost $inst
  }
}
set box [$westmost getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$westmost getPlacementStatus]
$westmost setPlacementStatus PLACED
$westmost setOrient R0
$westmost setLocation $x $y
$westmost setPlacementStatus $status
puts "check_macro_orientation: [$westmost getName] turned to [$westmost getOrient]"

write_db $::env(CASE_OUT)
