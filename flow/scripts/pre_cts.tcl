# SRAM clock pins off the tree

# Take the SRAM clock pins off their net before the tree is built
# The tree builder gives macros a tree of their own, which reached the SRAMs about 150 ps
# before the flops. post_cts.tcl hangs them on the register tree instead.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pre_cts: [$inst getName] has no net on $pin_name"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
