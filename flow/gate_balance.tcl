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

# Delay early groups with buffers ahead of their gate, and upsize the gates of late ones
# The tree builder balances the gated branches only coarsely, and left their registers from 60 ps early to 30 ps
# late against the ungated ones.
set inserted 0
set upsized 0
set gate_sizes $gate_balance_sizes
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
detailed_placement
