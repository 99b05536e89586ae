# Clock gates and SRAM clock pins before the tree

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

# Swap the clock gates to the SLVT ICGx4
# Every gate heads a small tree of its own, so its delay adds to each gated branch, and the
# tree builder delays the free branches to match. The RTL's RVT ICGx2 put the latest register
# clock 22 ps later than this gate does.
set db [ord::get_db]
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "pre_cts: $gates clock gates swapped to [$gate_master getName]"

# Build the clk trunk and hand its taps to the tree builder
source [file join [file dirname $::env(PRE_CTS_TCL)] clock_trunk.tcl]
