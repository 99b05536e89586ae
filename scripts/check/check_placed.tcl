# Floorplan and scan check of the placed block

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/asap7/quercus_rtr/base/3_place.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/quercus_rtr.limits.toml"}]

set check_tool check_placed
source [file join [file dirname [info script]] layout_rules.tcl]

proc flow_setting {text name} {
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[?:\]?=\\s*(\\S.*?)\\s*$" $text -> value]} {
    error "$name is not set in the flow settings"
  }
  return $value
}

proc layer_level {name} {
  if {![regexp {^M([0-9]+)$} $name -> level]} {
    error "$name is not a metal layer"
  }
  return $level
}

# Flops that a flop feeds through logic, scan pins left out; "other" for anything else
proc functional_fanout {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          continue
        }
        lappend found other
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          if {[[$iterm getMTerm] getName] ni {SI SE}} {
            lappend found $inst
          }
        } elseif {[$master getType] eq "BLOCK"} {
          lappend found other
        } else {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
              lappend next [$term getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $nets] > 0} {
    lappend found other
  }
  return [lsort -unique $found]
}

# Read the database and the settings
puts "check_placed: database $odb_file"
puts "check_placed: flow settings $config_file, limits $limits_file"
if {[catch {
  read_db $odb_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set config_stream [open $config_file]
  set config_text [read $config_stream]
  close $config_stream
  set limits_stream [open $limits_file]
  set limits_text [read $limits_stream]
  close $limits_stream
} message]} {
  puts "check_placed: cannot read the inputs: $message"
  puts "check_placed: 0 passed, 1 failed"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check that every cell is placed
run_check placement {
  set unplaced {}
  set count 0
  foreach inst [$block getInsts] {
    incr count
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$inst getName]
    }
  }
  verdict placement "[llength $unplaced] of $count instances unplaced [lrange $unplaced 0 2]" [expr {[llength $unplaced] == 0 && $count > 0}]
}

check_utilisation $block $core $limits_text

# Check the outline ratio and that it matches the settings
run_check outline {
  set ratio [expr {$die_width / $die_height}]
  set settings [flow_setting $config_text DIE_AREA]
  set matches [expr {[llength $settings] == 4 && abs([lindex $settings 2] - [lindex $settings 0] - $die_width) < 0.01 && abs([lindex $settings 3] - [lindex $settings 1] - $die_height) < 0.01}]
  verdict outline [format "%.2f x %.2f um, ratio %.3f (1.3 +- 2%%), DIE_AREA %s" $die_width $die_height $ratio [expr {$matches ? "matches" : "differs"}]] \
    [expr {abs($ratio / 1.3 - 1.0) <= 0.02 && $matches}]
}

# Check the keep-out, the pin sides and the macros
set keepout [check_keepout_place $block $die]
check_keepout_cells $block $keepout
check_keepout_routing $block $die $keepout
check_pin_sides $block $die
check_macros $block $core

# Check the routing layers in the flow settings
run_check routing_layers {
  set lowest [flow_setting $config_text MIN_ROUTING_LAYER]
  set highest [flow_setting $config_text MAX_ROUTING_LAYER]
  set clock_lowest [flow_setting $config_text MIN_CLK_ROUTING_LAYER]
  foreach name [list $lowest $highest $clock_lowest] {
    if {[$tech findLayer $name] eq "NULL"} {
      error "layer $name is not in the technology"
    }
  }
  verdict routing_layers "signals $lowest-$highest (M2-M7 at most, top M7), clocks from $clock_lowest" \
    [expr {[layer_level $lowest] >= 2 && [layer_level $lowest] <= [layer_level $highest] && $highest eq "M7"}]
}

# Collect the registers
set scan_flops {}
set other_flops {}
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASRHQN* $master_name]} {
    incr excluded
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    lappend other_flops "[$inst getName] ($master_name)"
  }
}

# Check that every register but the reset synchronisers is a scan flop
run_check scan_flops {
  set loose 0
  foreach inst $scan_flops {
    if {[clock_root [$inst findITerm SE]] ne "scan_en"} {
      incr loose
    }
  }
  verdict scan_flops "[llength $scan_flops] scan flops ($loose without scan_en), $excluded reset synchroniser flops, [llength $other_flops] others [lrange $other_flops 0 1]" \
    [expr {[llength $scan_flops] > 0 && [llength $other_flops] == 0 && $loose == 0}]
}

# Walk the chains from scan_in to scan_out
set chain_of [dict create]
set successor [dict create]
set chain_faults {}
set chain_lengths {}
run_check scan_chains {
  for {set k 0} {$k < 16} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$k\]"] eq "NULL"} {
      error "no port scan_in\[$k\] or scan_out\[$k\]"
    }
    set loads [scan_loads [$scan_in getNet]]
    set previous "scan_in\[$k\]"
    set previous_name $previous
    set length 0
    set roots {}
    while 1 {
      if {[llength $loads] != 1} {
        lappend chain_faults "chain $k: $previous_name reaches [llength $loads] scan inputs or ports"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$k\]"} {
          lappend chain_faults "chain $k ends on $item"
        }
        break
      }
      if {[dict exists $chain_of $item]} {
        lappend chain_faults "chain $k: [$item getName] is already on chain [dict get $chain_of $item]"
        break
      }
      dict set chain_of $item $k
      if {$previous ni [list "scan_in\[$k\]"]} {
        dict set successor $previous $item
      }
      incr length
      lappend roots [clock_root [$item findITerm CLK]]
      set previous $item
      set previous_name [$item getName]
      set loads [scan_loads [[$item findITerm QN] getNet]]
    }
    if {$length > 0 && [string match scan_out* [lindex $loads 0 1]]} {
      dict set successor $previous end
    }
    set roots [lsort -unique $roots]
    set expected [expr {$k < 15 ? "clk" : "pclk"}]
    if {$length > 0 && $roots ne $expected} {
      lappend chain_faults "chain $k is clocked by [join $roots {, }], not $expected"
    }
    lappend chain_lengths $length
  }
  set missing 0
  foreach inst $scan_flops {
    if {![dict exists $chain_of $inst]} {
      incr missing
    }
  }
  set sorted [lsort -integer $chain_lengths]
  verdict scan_chains "lengths [join $chain_lengths { }], $missing flops on no chain" \
    [expr {[llength $chain_faults] == 0 && $missing == 0}]
  foreach fault [lrange $chain_faults 0 9] {
    puts "check_placed:   $fault"
  }
}

# Check each synchroniser stage
# A stage inside a u_*sync* wrapper that feeds another flop of the same
# wrapper must feed only that flop, by logic and by scan.
run_check scan_synchronisers {
  set stages 0
  set faults {}
  foreach inst $scan_flops {
    if {![regexp {^(.*(^|\.)u_[^.]*sync[^.]*)\.} [$inst getName] -> wrapper]} {
      continue
    }
    set fanout [functional_fanout $inst]
    set inside {}
    foreach item $fanout {
      if {$item ne "other" && [string first "$wrapper." [$item getName]] == 0} {
        lappend inside $item
      }
    }
    if {[llength $inside] == 0} {
      continue
    }
    incr stages
    if {[llength $fanout] != 1} {
      lappend faults "[$inst getName] feeds [llength $fanout] loads by logic"
    } elseif {![dict exists $successor $inst] || [dict get $successor $inst] ne [lindex $inside 0]} {
      set next [expr {[dict exists $successor $inst] ? [dict get $successor $inst] : "nothing"}]
      lappend faults "[$inst getName] shifts into [expr {$next in {nothing end} ? $next : [$next getName]}]"
    }
  }
  verdict scan_synchronisers "$stages stages that feed a next stage, [llength $faults] wrong [lrange $faults 0 1]" \
    [expr {[llength $faults] == 0}]
}

puts "check_placed: $passes passed, $failures failed"
exit [expr {$failures > 0}]
