# Setup at the slow corner of one stage's database at another clk period: failing endpoints by unit and kind, the
# port interfaces, logic depth and the share of cells on failing paths
#
#   env FLOW_DIR=... LEVEL_SETTINGS=... STAGE=synth|placed|cts_repair|global_route|final CLK_PERIOD_PS=833 \
#     openroad -exit scripts/speed_baseline.tcl
#
# synth reads 1_synth.v with ideal clocks and no wires; placed reads 4_3_detail_place.odb with the placement's wire
# estimate and ideal clocks; cts_repair reads 5_2_cts_repair.odb with the placement's wire estimate and the built
# tree; global_route reads 5_3_global_route.odb with its guides' wire estimate and the built
# tree; final reads 6_final.odb with its extracted parasitics and the built tree. The func SDC
# is read with clk at CLK_PERIOD_PS. A cell is on a failing path when the worst setup slack through its output is
# negative. The script fails when a stage's inputs are missing or a count comes out empty.

source flow/common.tcl

set stage $::env(STAGE)
set ::clk_period_ps $::env(CLK_PERIOD_PS)
read_libraries [list $slow_corner]
switch $stage {
  synth {
    read_physical
    if {![file exists $flow_dir/1_synth.v]} { fail "speed_baseline: no $flow_dir/1_synth.v" }
    read_verilog $flow_dir/1_synth.v
    link_design $design_name
  }
  placed {
    if {![file exists $flow_dir/4_3_detail_place.odb]} { fail "speed_baseline: no 4_3_detail_place.odb" }
    read_db $flow_dir/4_3_detail_place.odb
  }
  cts_repair {
    if {![file exists $flow_dir/5_2_cts_repair.odb]} { fail "speed_baseline: no 5_2_cts_repair.odb" }
    read_db $flow_dir/5_2_cts_repair.odb
    set ::clock_tree_built 1
  }
  global_route {
    if {![file exists $flow_dir/5_3_global_route.odb]} { fail "speed_baseline: no 5_3_global_route.odb" }
    read_db $flow_dir/5_3_global_route.odb
    set ::clock_tree_built 1
  }
  final {
    if {![file exists $flow_dir/6_final.odb]} { fail "speed_baseline: no 6_final.odb" }
    read_db $flow_dir/6_final.odb
    set ::clock_tree_built 1
    read_spef $flow_dir/6_final.spef
  }
  default { fail "speed_baseline: unknown stage $stage" }
}
read_constraints func
if {$stage eq "placed" || $stage eq "cts_repair"} {
  set_parasitics_estimate
  estimate_parasitics -placement
} elseif {$stage eq "global_route"} {
  # The stage's own guides, read back, give the global-route wire estimate
  set_parasitics_estimate
  read_guides $flow_dir/5_3_global_route.guide
  estimate_parasitics -global_routing
}
# With ALL_SLVT=1, every logic cell that has an SLVT twin takes it (flip-flops, clock gates, ties and the tree's
# buffers keep their flavour), to measure what SLVT on every cell of a cone can give.
if {[info exists ::env(ALL_SLVT)] && $::env(ALL_SLVT)} {
  set swapped 0
  set clock_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_75t_(L|R)$} $master -> base vt]} continue
    if {[regexp {^(DFF|SDF|ICG|TIE|TAP|FILL|DECAP)} $base]} continue
    if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} continue
    set twin [[ord::get_db] findMaster ${base}_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts "speed_baseline: $swapped logic cells swapped to SLVT"
}
set period [get_property [get_clocks clk] period]
puts "speed_baseline: $stage at clk period $period ps, corner $slow_corner"
puts [format "speed_baseline: setup WNS %.1f ps TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# The unit of an instance or pin name, as in the synthesis report's units
proc unit_of {name} {
  if {[regexp {^u_datapath[./](broadcast|tree|power_accumulator|normalizer)} $name -> part]} {
    return u_datapath.$part
  }
  if {[regexp {^u_datapath[./]lanes?\[?\d+} $name] || [regexp {^u_datapath[./]lanes} $name]} {
    return u_datapath.lanes
  }
  if {[regexp {^(u_[a-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return (top)
}

# Failing endpoints, one path each
set limit 50000
# SLACK_MAX widens the list to endpoints below that slack, in ps, to show what stands near failing.
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max]
if {[llength $paths] >= $limit} { fail "speed_baseline: $limit failing endpoints, the list may be cut short" }
puts "speed_baseline: [llength $paths] endpoints below $slack_max ps"
set bands {-200 -150 -100 -50 -25 0}
set by_unit {}
set counts [lrepeat [llength $bands] 0]
set worst_paths {}
foreach path $paths {
  set slack [get_property $path slack]
  for {set i 0} {$i < [llength $bands]} {incr i} {
    if {$slack < [lindex $bands $i]} { lset counts $i [expr {[lindex $counts $i] + 1}] }
  }
  if {[llength $worst_paths] < 20} {
    lappend worst_paths [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {[$start is_top_level_port]} {
    set kind "from input [get_full_name $start]"
    regsub {\[\d+\]$} $kind {[*]} kind
  } elseif {[$end is_top_level_port]} {
    set kind "to output $end_name"
    regsub {\[\d+\]$} $kind {[*]} kind
  } elseif {[string match fake* [[[$end instance] cell] name]]} {
    set kind "to SRAM pin"
  } else {
    set kind "register to register"
  }
  set unit [expr {[$end is_top_level_port] ? "(port)" : [unit_of [get_full_name [$end instance]]]}]
  set key "$unit | $kind"
  if {![dict exists $by_unit $key]} {
    dict set by_unit $key [list 0 $slack $end_name [get_full_name $start]]
  }
  set row [dict get $by_unit $key]
  lset row 0 [expr {[lindex $row 0] + 1}]
  if {$slack < [lindex $row 1]} {
    lset row 1 $slack
    lset row 2 $end_name
    lset row 3 [get_full_name $start]
  }
  dict set by_unit $key $row
}
puts "speed_baseline: endpoints below $slack_max ps by unit and kind (count, worst slack ps, worst endpoint, its start)"
foreach key [lsort [dict keys $by_unit]] {
  lassign [dict get $by_unit $key] count worst end start
  puts [format "  %-60s %6d %8.1f  %s <- %s" $key $count $worst $end $start]
}

# Endpoints by slack band
puts -nonewline "speed_baseline: endpoints below"
foreach bound $bands count $counts { puts -nonewline [format " %s ps: %d;" $bound $count] }
puts ""

# Logic depth of the worst paths: cells between start and end
# Reports free the path objects of an earlier search, so a path is named by its start and end pins.
proc path_depth {start_name end_name} {
  set start [get_pins -quiet $start_name]
  if {$start eq ""} { set start [get_ports $start_name] }
  set end [get_pins -quiet $end_name]
  if {$end eq ""} { set end [get_ports $end_name] }
  utl::teeStringBegin
  report_checks -path_delay max -from $start -to $end -format full -digits 1
  set text [utl::teeStringEnd]
  set skip {}
  foreach name [list $start_name $end_name] {
    if {[string first / $name] >= 0} { lappend skip [string range $name 0 [expr {[string last / $name] - 1}]] }
  }
  set insts {}
  foreach {-> inst} [regexp -all -inline -line {^\s+\S+\s+\S+\s+[v^]\s+(\S+)/[A-Za-z0-9_]+ \(} $text] {
    if {$inst ni $skip && $inst ni $insts} { lappend insts $inst }
  }
  if {[llength $insts] == 0} { fail "speed_baseline: no cells read on the path $start_name -> $end_name" }
  return [llength $insts]
}
puts "speed_baseline: worst 20 paths, logic depth (cells after the launching register or port)"
foreach item $worst_paths {
  lassign $item slack start end
  puts [format "  %8.1f ps depth %3d  %s -> %s" $slack [path_depth $start $end] $start $end]
}

# The clock network: buffers, inverters and clock gates reached from the clock ports. Its pins carry the slack of the
# clock paths (a clock gate's output reads about -1 ns), which are no failing data paths.
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port {clk apb_pclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $cells [$inst getName]]} continue
      if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cells
}
set clock_cells [clock_network_cells]
puts "speed_baseline: [dict size $clock_cells] clock network cells left out of the count below"

# Cells on failing paths
set total 0
set failing 0
set failing_by_unit {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match TAP* $cell] || [string match FILL* $cell] || [string match DECAP* $cell]} continue
  incr total
  if {[dict exists $clock_cells [[sta::sta_to_db_inst $inst] getName]]} continue
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  if {$worst ne "" && $worst < 0} {
    if {$failing < 5} {
      puts [format "speed_baseline: on a failing path: %s (%s) %.1f ps" [get_full_name $inst] $cell $worst]
    }
    incr failing
    dict incr failing_by_unit [unit_of [get_full_name $inst]]
  }
}
if {$total == 0} { fail "speed_baseline: no cells counted" }
puts [format "speed_baseline: %d of %d cells (%.1f%%) on failing paths, against the SLVT limit of 32%%" $failing $total \
  [expr {100.0 * $failing / $total}]]
foreach unit [lsort [dict keys $failing_by_unit]] {
  puts [format "  %-30s %6d" $unit [dict get $failing_by_unit $unit]]
}

# The port interfaces: the worst path of each, in full from the mean clock edge
set interfaces {
  "report inputs" {-from {report_valid report_data* report_first report_last}}
  "report_ready" {-to report_ready}
  "precoder outputs" {-to {precoder_valid precoder_data* precoder_last}}
  "precoder_ready" {-from precoder_ready}
  "scan inputs 0 to 6, func" {-from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}}
  "scan outputs 0 to 6, func" {-to {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}}
  "scan input 7, func" {-from {scan_in[7]}}
  "scan output 7, func" {-to {scan_out[7]}}
}
foreach {label args} $interfaces {
  lassign $args dir ports
  set found [find_timing_paths -path_delay max {*}[list $dir [get_ports $ports]] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] == 0 && $stage eq "synth" && [string match scan* $label]} {
    puts "speed_baseline: port $label: no path, since scan is inserted after synthesis"
    continue
  }
  if {[llength $found] == 0} { fail "speed_baseline: no path for $label" }
  set path [lindex $found 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "speed_baseline: port %-26s worst %8.1f ps depth %3d  %s -> %s" $label $slack [path_depth $start $end] \
    $start $end]
  report_checks -path_delay max {*}[list $dir [get_ports $ports]] -format full_clock_expanded -digits 1
}

# The worst paths in full
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1
