# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the registers by clock domain
set core_registers {}
set apb_registers {}
foreach inst [scan_registers] {
  switch -- [clock_root $inst] {
    clk { lappend core_registers $inst }
    apb_pclk { lappend apb_registers $inst }
    default { fail "scan register [$inst getName] has no clock port" }
  }
}
puts "scan: [llength $core_registers] registers on clk, [llength $apb_registers] on apb_pclk"

# Order a chain as a serpentine through narrow columns, starting at the south edge
proc serpentine {registers column_width} {
  set keyed {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Swap a synchronizer first stage off the chain end at index, so that no chain starts or ends on a crossing.
proc swap_off_end {chain index step} {
  set other $index
  while {[string match *first_stage* [[lindex $chain $other] getName]]} {
    incr other $step
  }
  set moved [lindex $chain $other]
  lset chain $other [lindex $chain $index]
  lset chain $index $moved
  return $chain
}

# Split the core registers into vertical stripes, one chain each
set core_chains [expr {$scan_chain_count - 1}]
set by_x {}
foreach inst $core_registers {
  lappend by_x [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
}
set by_x [lsort -integer -index 0 [lsort -index 1 $by_x]]
set per_chain [expr {int(ceil(double([llength $by_x]) / $core_chains))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lmap entry [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $entry 2}]
  lappend chains $stripe
}
lappend chains $apb_registers

# Connect each chain from scan_in to scan_out
set column_width [expr {int(10 * $dbu)}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set ordered [serpentine [lindex $chains $chain] $column_width]
  set ordered [swap_off_end $ordered 0 1]
  set ordered [swap_off_end $ordered [expr {[llength $ordered] - 1}] -1]
  set previous [[$block findBTerm [format {scan_in[%d]} $chain]] getNet]
  foreach inst $ordered {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [$block findBTerm [format {scan_out[%d]} $chain]]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [llength $ordered] registers"
}
