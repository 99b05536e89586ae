# Scan flip-flop swap

# ORFS sources this file inside a procedure, so the procedures below take
# everything they need as arguments.

proc scan_replace_net_of {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "scan_replace: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  return [$iterm getNet]
}

proc scan_replace_connect {inst pin_name net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin_name] connect $net
  }
}

# Replace one flop by its scan twin under the same name. swapMaster refuses a
# master with more pins (ODB-0045), so the flop is rebuilt and CLK, D and QN
# are carried over. DFFHQx4 has Q while every SDFH has only QN, so its twin
# drives the old Q net through a new inverter.
proc scan_replace_flop {block flop scan_master inverter_master tie_master tie_pin scan_en_net index} {
  set name [$flop getName]
  set clock_net [scan_replace_net_of $flop CLK]
  set data_net [scan_replace_net_of $flop D]
  set has_q [expr {[$flop findITerm Q] ne "NULL"}]
  if {$has_q} {
    set output_net [scan_replace_net_of $flop Q]
  } else {
    set output_net [scan_replace_net_of $flop QN]
  }
  set dont_touch [$flop isDoNotTouch]
  set status [$flop getPlacementStatus]
  lassign [$flop getLocation] x y
  set orient [$flop getOrient]

  odb::dbInst_destroy $flop
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }

  scan_replace_connect $scan CLK $clock_net
  scan_replace_connect $scan D $data_net
  [$scan findITerm SE] connect $scan_en_net

  if {$has_q && $output_net ne "NULL"} {
    set inverted_net [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block $inverter_master "${name}_scan_q"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
  } else {
    scan_replace_connect $scan QN $output_net
  }

  # Tie SI low through a tie cell of its own. One shared tie net would reach
  # every flop and pull them together during global placement.
  set tie_net [odb::dbNet_create $block "scan_si_tie_$index"]
  set tie [odb::dbInst_create $block $tie_master "scan_si_tie_$index"]
  [$tie findITerm $tie_pin] connect $tie_net
  [$scan findITerm SI] connect $tie_net

  if {$dont_touch} {
    $scan setDoNotTouch 1
  }
  return $scan
}

set block [ord::get_db_block]
set db [ord::get_db]
puts "scan_replace: swapping flip-flops for scan flip-flops in [$block getName]"

# Find the test enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_replace: the design has no port scan_en"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Pick the tie cell and the inverter from the platform
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
if {$tie_master eq "NULL"} {
  error "scan_replace: tie cell $tie_name is not in the libraries"
}

# Sort the registers by master
set swaps {}
set excluded {}
set already_scan 0
set foreign {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    lappend swaps $inst SDFHx${drive}_$flavour INVx2_$flavour
  } elseif {[regexp {^DFFHQx4_(ASAP7_75t_\w+)$} $master_name -> flavour]} {
    lappend swaps $inst SDFHx4_$flavour INVx2_$flavour
  } elseif {[string match DFFASRHQN* $master_name]} {
    lappend excluded [$inst getName]
  } elseif {[string match SDFH* $master_name]} {
    incr already_scan
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend foreign "[$inst getName] ($master_name)"
  }
}

# Stop on registers that have no scan twin
if {[llength $foreign] > 0} {
  error "scan_replace: [llength $foreign] registers have no scan twin, for example [lrange $foreign 0 4]"
}

# Keep the reset synchronisers out of scan
# Their asynchronous set and reset have no counterpart in any ASAP7 scan flop.
puts "scan_replace: [llength $excluded] reset synchroniser flops stay as they are"
foreach name [lsort $excluded] {
  puts "scan_replace:   $name"
}

# Swap the remaining flops
# Synchroniser flops are swapped too. The stitcher puts each second stage
# right after its first stage.
set sync_flops 0
set index 0
set counts [dict create]
foreach {inst scan_name inverter_name} $swaps {
  set scan_master [$db findMaster $scan_name]
  set inverter_master [$db findMaster $inverter_name]
  if {$scan_master eq "NULL" || $inverter_master eq "NULL"} {
    error "scan_replace: $scan_name or $inverter_name is not in the libraries"
  }
  if {[regexp {(^|\.)u_[^.]*sync[^.]*\.} [$inst getName]]} {
    incr sync_flops
  }
  set old_name [[$inst getMaster] getName]
  scan_replace_flop $block $inst $scan_master $inverter_master $tie_master $tie_pin $scan_en_net $index
  dict incr counts "$old_name -> $scan_name"
  incr index
}

# Report the swap
dict for {pair count} $counts {
  puts "scan_replace: $pair: $count"
}
puts "scan_replace: $index flops swapped, $sync_flops of them in synchronisers (u_*sync*), $already_scan already scan flops"
if {$index == 0 && $already_scan == 0} {
  error "scan_replace: no flip-flop found to swap"
}
