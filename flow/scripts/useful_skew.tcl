# Useful skew for registers that end failing setup paths and start paths with room
#
# In run r26's sign-off, the worst setup paths end at allocator and output-port registers
# (read_tail, send_tail, input_busy, grant_length) whose capture clock arrives up to 65 ps before
# the launch clock, while the paths that those registers start have 127 to 945 ps of setup slack
# and their inputs 35 to 133 ps of hold slack at the fast corner. Each such register is moved to a
# clock branch of its own that arrives later: a chain of buffers fed from the net that feeds its
# leaf buffer, so that every net that drives a buffer stays a net between buffers (routed on
# M5 to M7) and only the chain's last net reaches registers.
#
# Not called by make. Run r28 sourced it from post_cts.tcl right after the constraints are read,
# once the tree is built and ahead of the timing repair: it took the total negative slack at global
# routing from -3.86 to -2.44 ns but the worst slack from -53.8 to -60.0 ps (run record r28).

set useful_skew_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
# Buffers in each chain; the chain replaces one leaf buffer, so it adds the delay of the rest
set useful_skew_stages 3
# A register qualifies when the paths that it starts keep this much setup slack, in ps
set useful_skew_room 100.0

proc useful_skew_net_of {inst term_name} {
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set block [ord::get_db_block]
set groups [dict create]
set candidates 0
foreach pin [all_registers -edge_triggered -data_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup >= 0} {
    continue
  }
  set inst [$iterm getInst]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }

  # The room on the paths that the register starts
  set pin_name [get_full_name $pin]
  set inst_pattern [string map {\[ \\[ \] \\]} [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set room ""
  foreach out_iterm [$inst getITerms] {
    if {![$out_iterm isOutputSignal] || [$out_iterm getNet] eq "NULL"} {
      continue
    }
    set out_slack [get_property [get_pins $inst_pattern/[[$out_iterm getMTerm] getName]] slack_max]
    if {$out_slack ne "" && ($room eq "" || $out_slack < $room)} {
      set room $out_slack
    }
  }
  if {$room eq "" || $room < $useful_skew_room} {
    continue
  }

  # Its leaf buffer, which must be a buffer of the tree fed by a net between buffers
  set clock_net [useful_skew_net_of $inst CLK]
  if {$clock_net eq "NULL"} {
    continue
  }
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set parent [useful_skew_net_of [$driver getInst] A]
  if {$parent eq "NULL"} {
    continue
  }
  dict lappend groups [$parent getName] [list $inst $setup $room]
  incr candidates
}

# Build one chain for each parent net, at the mean position of its registers
set chains 0
dict for {parent_name members} $groups {
  set parent [$block findNet $parent_name]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [[lindex $member 0] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set net $parent
  for {set stage 0} {$stage < $useful_skew_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $useful_skew_master "useful_skew_${chains}_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "useful_skew_${chains}_${stage}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
  }
  foreach member $members {
    lassign $member inst setup room
    [$inst findITerm CLK] connect $net
    puts [format "useful_skew: %-50s setup %7.1f ps, paths it starts %7.1f ps, on chain %d" \
      [$inst getName] $setup $room $chains]
  }
  incr chains
}
puts "useful_skew: $candidates registers on $chains chains of $useful_skew_stages buffers"
global_connect
estimate_parasitics -placement
