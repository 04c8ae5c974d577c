# Stage procedures

# Repair setup in LVT, then with SLVT logic where setup still misses, then hold with LVT buffers (see
# slvt_repair_by_swap for a level that sets it)
# SLVT flops, clock gates and ties stay barred, so the registers and the tree keep LVT.
proc repair_setup_and_hold {setup_margin hold_margin buffer_percent} {
  global slow_corner fast_corner slvt_repair_by_swap
  set slvt_cells [get_lib_cells */*_75t_SL]
  if {$slvt_repair_by_swap} {
    # The resizer keeps the cells that it may use from its first repair in a session: a repair with SLVT barred
    # leaves SLVT out of every later one, even after unset_dont_use (seen in release 1.3's first trial, where the
    # SLVT pass swapped no cell). So the first pass keeps every flavour but makes no Vt swap, and the second swaps
    # to SLVT only where setup still misses.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
    puts [format "flow: setup after repair without Vt swaps %.1f ps" [sta::worst_slack -max -scene $slow_corner]]
    if {[sta::worst_slack -max -scene $slow_corner] < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100
      puts [format "flow: setup after SLVT swaps %.1f ps" [sta::worst_slack -max -scene $slow_corner]]
    }
  } else {
    set_dont_use $slvt_cells
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    puts [format "flow: setup after LVT repair %.1f ps" [sta::worst_slack -max -scene $slow_corner]]

    unset_dont_use $slvt_cells
    set_dont_use_cells
    if {[sta::worst_slack -max -scene $slow_corner] < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100
      puts [format "flow: setup after SLVT repair %.1f ps" [sta::worst_slack -max -scene $slow_corner]]
    }
  }

  set_dont_use $slvt_cells
  repair_hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent
  unset_dont_use $slvt_cells
  set_dont_use_cells
  puts [format "flow: after hold repair, setup %.1f ps at %s, hold %.1f ps at %s" \
    [sta::worst_slack -max -scene $slow_corner] $slow_corner [sta::worst_slack -min -scene $fast_corner] $fast_corner]
}

# Repair hold, leaving alone the trunks of the inputs that a level lists in hold_free_ports
# repair_timing -hold weighs a buffer's setup cost by the load behind it with the most setup slack, so on an input
# whose trunk feeds both a short branch and a setup-critical one it delays the whole trunk. With the port's net and
# its port buffer's output held dont_touch, the repair puts the delay on the branches that need it. The list is
# empty for release 1.0, whose commands stay as they were.
proc repair_hold {args} {
  set nets [hold_free_nets]
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  repair_timing -hold {*}$args
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
}

# The port net of each input in hold_free_ports, and its port buffer's output net where that has more than one load;
# fail where either is missing
proc hold_free_nets {} {
  global hold_free_ports
  set nets {}
  foreach name $hold_free_ports {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
      fail "hold_free_ports: $name is not an input port"
    }
    set port_net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    set buffers {}
    foreach pin [get_pins -quiet -of_objects $port_net] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      if {[get_property $pin direction] eq "input" && [[[$inst cell] liberty_cell] is_buffer]} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] != 1} {
      fail "hold_free_ports: $name drives [llength $buffers] buffers, not one port buffer"
    }
    set output [get_pins -of_objects [lindex $buffers 0] -filter "direction == output"]
    set output_net [get_nets -of_objects $output]
    lappend nets $port_net
    # A port buffer with one load has no branches: its output net is the path to the register, and is left to the
    # repair. Release 1.3's report data inputs are such ports; the derivative's precoder_ready is not.
    set loads [llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]]
    if {$loads > 1} {
      lappend nets $output_net
    }
  }
  return $nets
}

# Recover power on paths with setup slack, then restore the setup floor and repair hold
# repair_timing -recover_power swaps cells to RVT and downsizes them on paths with slack. SLVT is barred meanwhile,
# so that no cell moves to a leakier flavour, and the flops, clock gates, ties and tree keep LVT (rvt_dont_use and
# the tree's named buffers). Where recovery leaves setup below the floor at the slow corner, setup is repaired back
# to it. Hold is repaired last, on the same database.
proc recover_power {percent setup_floor hold_margin buffer_percent} {
  global slow_corner fast_corner report_dir
  report_vt_mix $report_dir/recover_power.txt
  set before [format "setup %.1f ps at %s, hold %.1f ps at %s, area %s" [sta::worst_slack -max -scene $slow_corner] \
    $slow_corner [sta::worst_slack -min -scene $fast_corner] $fast_corner [design_area_um2]]
  puts "flow: before power recovery, $before"
  set slvt_cells [get_lib_cells */*_75t_SL]
  set_dont_use $slvt_cells
  repair_timing -recover_power $percent -setup_margin $setup_floor
  puts [format "flow: after power recovery, setup %.1f ps at %s, area %s" [sta::worst_slack -max -scene $slow_corner] \
    $slow_corner [design_area_um2]]
  # The recovery downsizes buffers of large nets past their slew limit (a BUFx2 on 92 loads at 542 ps against
  # 320), so the design is repaired again before setup.
  repair_design -slew_margin 10 -cap_margin 10
  puts [format "flow: after design repair, setup %.1f ps at %s, area %s" [sta::worst_slack -max -scene $slow_corner] \
    $slow_corner [design_area_um2]]
  unset_dont_use $slvt_cells
  set_dont_use_cells
  if {[sta::worst_slack -max -scene $slow_corner] < $setup_floor} {
    repair_timing -setup -setup_margin $setup_floor -repair_tns 100
    puts [format "flow: setup repaired to %.1f ps at %s" [sta::worst_slack -max -scene $slow_corner] $slow_corner]
  }
  set_dont_use $slvt_cells
  repair_hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent
  unset_dont_use $slvt_cells
  set_dont_use_cells
  set after [format "setup %.1f ps at %s, hold %.1f ps at %s, area %s" [sta::worst_slack -max -scene $slow_corner] \
    $slow_corner [sta::worst_slack -min -scene $fast_corner] $fast_corner [design_area_um2]]
  puts "flow: after power recovery and hold repair, $after"
  set channel [open $report_dir/recover_power.txt a]
  puts $channel "before: $before"
  puts $channel "after: $after"
  close $channel
  report_vt_mix $report_dir/recover_power.txt
}

# Standard-cell and macro area in um2
proc design_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [format %.1f $area]
}

# Report setup at the slow corner, hold at the fast corner and the clock trees
proc report_stage_timing {stage} {
  global report_dir slow_corner fast_corner
  set report $report_dir/${stage}_timing.txt
  set channel [open $report w]
  foreach corner [list $slow_corner $fast_corner] {
    puts $channel [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  close $channel
  puts "flow: $stage timing"
  puts -nonewline [exec cat $report]

  report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay max -scenes $slow_corner -group_path_count 30 -format end >> $report
  report_checks -path_delay min -scenes $fast_corner -group_path_count 30 -format end >> $report
  report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 20 >> $report
  foreach corner [list $slow_corner $fast_corner] {
    report_clock_skew -setup -scenes $corner -digits 1 >> $report
    report_clock_latency -scenes $corner -digits 1 >> $report
  }
  report_design_area >> $report
  report_vt_mix $report
  puts "flow: $stage timing in $report"
}

# Report the share of SLVT cells among the placed cells
proc report_vt_mix {report} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(S?L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set placed [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set line [format "Vt mix: %d placed cells, %d SLVT (%.1f%%)" $placed [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $placed}]]
  if {[dict get $counts R]} {
    append line [format ", %d RVT (%.1f%%)" [dict get $counts R] [expr {100.0 * [dict get $counts R] / $placed}]]
  }
  set channel [open $report a]
  puts $channel $line
  close $channel
  puts "flow: $line"
}
