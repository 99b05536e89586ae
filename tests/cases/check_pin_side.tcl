# Bad placed database: an X- pin on the south edge

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move the pin of xm_rx_valid down to the south edge, keeping its x
set bterm [$block findBTerm xm_rx_valid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [expr {[$die xMin] + [$die dx] / 3}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $height}] [expr {[$die yMin] + $width}]
  }
}
puts "check_pin_side: xm_rx_valid moved to the south edge"

write_db $::env(CASE_OUT)
