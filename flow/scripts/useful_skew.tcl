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
# post_cts.tcl sources it right after the constraints are read, once the tree is built and ahead
# of the timing repair. In run r28's trial on run r26's placement, chains sized as below took
# global routing's worst slack from -53.8 to -45.7 ps and its total from -3.86 to -2.09 ns; its
# first form, three buffers on every chain, lost 6.2 ps of worst slack (run record r28).

set ::useful_skew_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
# Each chain starts at two buffers and grows by one at its head, in rounds, up to a bound
set useful_skew_max_stages 6
set useful_skew_rounds 4
# Later clock asked for each register: its setup miss and this margin, in ps, within the room
set useful_skew_margin 10.0
# Registers asking for less than one step stay; the others are grouped by steps, in ps
set useful_skew_step 15.0
# A register qualifies when the paths that it starts keep this much setup slack, in ps
set useful_skew_room 100.0

proc useful_skew_net_of {inst term_name} {
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# The latest register clock before the change bounds every later clock, so that the tree's
# insertion delay and skew stay where the tree left them
set latest 0.0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $latest} {
    set latest $arrival
  }
}
puts [format "useful_skew: latest register clock %.1f ps" $latest]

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
  set clock_pin [get_pins $inst_pattern/CLK]
  set before [get_property $clock_pin arrival_max_rise]
  set need [expr {min(-$setup + $useful_skew_margin, $room - $useful_skew_room / 2, $latest - $before)}]
  if {$need < $useful_skew_step} {
    continue
  }
  # Registers that ask for about the same delay share a chain
  set bucket [expr {int(ceil($need / $useful_skew_step))}]
  dict lappend groups "[$parent getName] $bucket" [list $inst $setup $room $clock_pin $before $need]
  incr candidates
}

# Build one chain for each parent net, at the mean position of its registers
proc useful_skew_buffer {name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::useful_skew_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

set chains {}
set count 0
dict for {key members} $groups {
  set parent [$block findNet [lindex $key 0]]
  set sum_x 0
  set sum_y 0
  set need ""
  foreach member $members {
    lassign [[lindex $member 0] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    if {$need eq "" || [lindex $member 5] < $need} {
      set need [lindex $member 5]
    }
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]

  # Start with the smallest chain, which replaces the leaf buffer by two buffers
  set last [useful_skew_buffer useful_skew_${count}_0 $x $y]
  set first [useful_skew_buffer useful_skew_${count}_1 $x $y]
  [$first findITerm A] connect $parent
  [$last findITerm A] connect [[$first findITerm Y] getNet]
  foreach member $members {
    [[lindex $member 0] findITerm CLK] connect [[$last findITerm Y] getNet]
  }
  lappend chains [dict create index $count parent $parent first $first stages 2 need $need members $members x $x y $y]
  incr count
}
global_connect

# Lengthen each chain by a buffer at its head until its registers' clock arrives as much later
# as the most needing of them asks, within the room of the paths they start
for {set round 1} {$round <= $useful_skew_rounds} {incr round} {
  estimate_parasitics -placement
  set grown 0
  set kept {}
  foreach chain $chains {
    set gain ""
    foreach member [dict get $chain members] {
      set delta [expr {[get_property [lindex $member 3] arrival_max_rise] - [lindex $member 4]}]
      if {$gain eq "" || $delta < $gain} {
        set gain $delta
      }
    }
    dict set chain gain $gain
    if {$gain + $useful_skew_step <= [dict get $chain need] && [dict get $chain stages] < $useful_skew_max_stages} {
      set stages [dict get $chain stages]
      set head [useful_skew_buffer useful_skew_[dict get $chain index]_$stages [dict get $chain x] [dict get $chain y]]
      set first [dict get $chain first]
      [$first findITerm A] disconnect
      [$head findITerm A] connect [dict get $chain parent]
      [$first findITerm A] connect [[$head findITerm Y] getNet]
      dict set chain first $head
      dict set chain stages [expr {$stages + 1}]
      incr grown
    }
    lappend kept $chain
  }
  set chains $kept
  global_connect
  puts "useful_skew: round $round, $grown chains lengthened"
  if {!$grown} {
    break
  }
}
estimate_parasitics -placement

set moved 0
foreach chain $chains {
  foreach member [dict get $chain members] {
    lassign $member inst setup room clock_pin before need
    set after [get_property $clock_pin arrival_max_rise]
    puts [format "useful_skew: %-50s setup %7.1f ps, paths it starts %7.1f ps, clock %6.1f to %6.1f ps (asked %5.1f), chain %d of %d buffers" \
      [$inst getName] $setup $room $before $after $need [dict get $chain index] [dict get $chain stages]]
    incr moved
  }
}
puts "useful_skew: $moved registers on [llength $chains] chains"
