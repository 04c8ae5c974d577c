# Clock gate balance

set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $gate_balance_buffer]

# Find the clock gate of clk above each register, or none
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] ""]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list [clock_root $driver] [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list "" ""]
}

proc mean_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $names]}]
}

# Group the clk registers by their clock gate
set groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [register_gate $inst] port gate
  if {$port eq "clk"} {
    dict lappend groups $gate [$inst getName]
  }
}
if {![dict exists $groups ""]} {
  fail "no ungated registers on clk to balance the gates against"
}
set target [mean_arrival [dict get $groups ""]]
puts [format "flow: %d clock gates on clk, ungated registers at %.1f ps on average" [expr {[dict size $groups] - 1}] $target]

# Move a clock gate's clock input to the input net of the tree buffer that drives it; 0 where that driver is no tree
# buffer (a balance buffer is none)
proc hoist_gate {inst} {
  set input [$inst findITerm CLK]
  set net [$input getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match gate_balance_* [$driver getName]]} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  if {$upper eq "NULL"} {
    return 0
  }
  $input disconnect
  $input connect $upper
  return 1
}

# Delay early groups with buffers ahead of their gate, and upsize the gates of late ones
# The tree builder balances the gated branches only coarsely, and left their registers from 60 ps early to 30 ps
# late against the ungated ones.
set inserted 0
set upsized 0
set hoisted 0
set hoisted_gates [dict create]
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
for {set round 1} {$round <= 8} {incr round} {
  set changed 0
  dict for {gate names} $groups {
    if {$gate eq ""} continue
    set offset [expr {[mean_arrival $names] - $target}]
    set inst [$block findInst $gate]
    set input [$inst findITerm CLK]
    if {$offset < -$gate_balance_tolerance} {
      set name gate_balance_$inserted
      set buffer [odb::dbInst_create $block $balance_master $name]
      set delayed [odb::dbNet_create $block ${name}_clk]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      $input disconnect
      $input connect $delayed
      [$buffer findITerm Y] connect $delayed
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
      incr changed
    } elseif {$offset > $gate_balance_tolerance} {
      set size [lsearch -exact $gate_sizes [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [llength $gate_sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$size + 1}]]]
        incr upsized
        incr changed
      } elseif {$gate_balance_hoist && ![dict exists $hoisted_gates $gate] && [hoist_gate $inst]} {
        dict set hoisted_gates $gate 1
        # A gate at its largest size that is still late takes its clock one tree buffer further up, where a later
        # round can delay it again with balance buffers.
        incr hoisted
        incr changed
      }
    }
  }
  if {$changed == 0} break
  estimate_parasitics -placement
}

# Report the groups after balancing
set low inf
set high -inf
dict for {gate names} $groups {
  set offset [expr {[mean_arrival $names] - $target}]
  set low [expr {min($low, $offset)}]
  set high [expr {max($high, $offset)}]
}
puts [format "flow: %d balance buffers ahead of clock gates, %d gates upsized, gated groups from %+.1f to %+.1f ps\
  around the ungated registers" $inserted $upsized $low $high]
if {$gate_balance_hoist} {
  puts "flow: $hoisted clock gates moved one tree buffer up"
}
detailed_placement
