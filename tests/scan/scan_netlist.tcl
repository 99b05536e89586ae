# Netlist and traced chains for the scan-shift simulation

set results [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : "build/flow/results/asap7/quercus_rtr/base"}]
set out_dir $::env(SCAN_OUT)
set check_tool scan_netlist
source [file join [file dirname [info script]] .. .. scripts check layout_rules.tcl]

# Take the latest database unless one is given
if {[info exists ::env(SCAN_ODB)]} {
  set odb_file $::env(SCAN_ODB)
} else {
  set odb_file ""
  foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists $results/$stage.odb]} {
      set odb_file $results/$stage.odb
      break
    }
  }
  if {$odb_file eq ""} {
    puts "scan_netlist: no placed or later database in $results"
    exit 1
  }
}
puts "scan_netlist: database $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan_netlist: $scan_flops scan flops"

# Trace each chain from scan_in to scan_out
# A chain that branches, loops or ends elsewhere gets length 0, which the
# simulation then reports as a mismatch.
set lengths {}
set visited [dict create]
for {set k 0} {$k < 16} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts "scan_netlist: chain $k has no scan_in net"
    lappend lengths 0
    continue
  }
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  set fault ""
  while 1 {
    if {[llength $loads] != 1} {
      set fault "reaches [llength $loads] scan inputs or ports after $length flops"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$k\]"} {
        set fault "ends on $item"
      }
      break
    }
    if {[dict exists $visited $item]} {
      set fault "meets [$item getName] a second time"
      break
    }
    dict set visited $item 1
    incr length
    set loads [scan_loads [[$item findITerm QN] getNet]]
  }
  if {$fault ne ""} {
    puts "scan_netlist: chain $k $fault"
    set length 0
  }
  puts "scan_netlist: chain $k traced with $length flops"
  lappend lengths $length
}

# Write the lengths for the bench
set stream [open $out_dir/chain_lengths.hex w]
foreach length $lengths {
  puts $stream [format %x $length]
}
close $stream
set stream [open $out_dir/plusargs.txt w]
puts $stream "+scan_flops=$scan_flops +cycles=[expr {[tcl::mathfunc::max {*}$lengths] + 64}]"
close $stream

# Write the netlist without taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/quercus_rtr.v
puts "scan_netlist: netlist in $out_dir/quercus_rtr.v"
