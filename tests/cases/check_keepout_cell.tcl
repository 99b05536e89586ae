# Bad placed database: a cell in the monitor keep-out

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move one scan flop to the keep-out centre
set x [expr {[$die xMin] + int(0.40 * [$die dx])}]
set y [expr {[$die yMin] + int(0.55 * [$die dy])}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation $x $y
    puts "check_keepout_cell: [$inst getName] moved to ($x, $y)"
    break
  }
}

write_db $::env(CASE_OUT)
