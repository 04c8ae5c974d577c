# Scan flip-flop swap

source flow/common.tcl

# Read the netlist
read_libraries {SS}
read_physical
read_verilog $flow_dir/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_net [$block findNet scan_enable]
if {$scan_enable_net eq "NULL"} {
  fail "no scan_enable net"
}

# Swap each flip-flop for its scan twin
# dbInst swapMaster refuses masters with more pins, so each register is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan: swapped $swapped flip-flops"

# Fail on a flip-flop left without a twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    fail "flip-flop [$inst getName] ([$master getName]) has no scan twin"
  }
}

# Hold SI on the flop's own output until the chains are stitched after placement.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
}

# Save the scan netlist
save_checkpoint 2_scan
write_verilog $flow_dir/2_scan.v
