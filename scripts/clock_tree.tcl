# Clock skew and insertion delay

set check_name clock_tree
source [file join [file dirname [info script]] check_common.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
# Skew targets of clk from the specification's Clock tree section
set skew_targets {SS 50 FF 30}
if {![dict exists $skew_targets $corner]} {
  puts "clock_tree: FAIL no skew target at corner $corner"
  exit 1
}
set mode func
set clock_ports {clk apb_pclk}
set reset_ports {rst_n apb_presetn}

proc statistics {values} {
  set count [llength $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / $count}] [tcl::mathfunc::max {*}$values]]
}

# Collect the registers that launch to an output or capture from an input
proc port_registers {clock_name} {
  set registers [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni [concat $::clock_ports $::reset_ports]} {
      lappend inputs $port
    }
  }
  foreach end [find_timing_paths -from $inputs -to [get_clocks $clock_name] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  foreach end [find_timing_paths -from [get_clocks $clock_name] -to [all_outputs] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end startpoint]
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $registers]
}

# Stop on any error with a failure
if {[catch {

  # Read the layout at the slow corner
  puts "clock_tree: reading $layout_db at $corner in mode $mode"
  read_corner $corner
  read_layout
  read_mode $mode
  read_parasitics

  foreach port $clock_ports {

    # Check that the tree was built
    set network [clock_network $port]
    dict with network {}
    puts "clock_tree: $port: $buffers buffers and inverters ($loads dummy loads), $gates clock gates,\
      widest clock net drives $widest pins"
    check [expr {$buffers > 0 && $direct == 0}] "$port has a buffered tree ($direct sinks on the port's own net)"

    # Measure the insertion delay at every register clock pin
    set clock [get_clocks -quiet $port]
    if {$clock eq ""} {
      check 0 "the SDC defines clock $port"
      continue
    }
    set period [get_property $clock period]
    set arrivals [dict create]
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $arrival] || ![string is double -strict $early] \
        || abs($arrival) > 1e30 || abs($early) > 1e30} {
        error "no rising clock edge at [get_full_name $pin]"
      }
      dict set arrivals [get_full_name [$pin instance]] $arrival
      lappend latencies [expr {($arrival + $early) / 2}]
    }

    # Take the macro clock pins from the tree itself
    set macro_arrivals {}
    foreach pin_name [dict get $network pins] {
      set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
      lappend macro_arrivals [get_property [get_pins $pin_name] arrival_max_rise]
    }
    if {[dict size $arrivals] == 0} {
      check 0 "$port clocks registers"
      continue
    }
    lassign [statistics [dict values $arrivals]] earliest mean latest
    puts [format "clock_tree: %s: %d flip-flops, late insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $port [dict size $arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]
    # The latency is measured as sign-off's clock_latency_ns, midway between the early and the late arrival.
    puts [format "clock_tree: %s: clock latency %.1f ps at %s (flip-flop mean of early and late arrival)" \
      $port [lindex [statistics $latencies] 1] $corner]
    if {$port eq "clk"} {
      set target [dict get $skew_targets $corner]
      check [expr {$latest - $earliest <= $target}] [format "clk skew %.1f ps at %s (target %.0f ps)" \
        [expr {$latest - $earliest}] $corner $target]
    }
    if {[llength $macro_arrivals]} {
      lassign [statistics $macro_arrivals] macro_earliest macro_mean macro_latest
      puts [format "clock_tree: %s: %d macro clock pins, late insertion delay %.1f to %.1f ps" $port \
        [llength $macro_arrivals] $macro_earliest $macro_latest]
    }

    # Report the port registers around the mean
    # Only the figures are given here. Whether they lie close enough to the mean is signoff's clocks check.
    set offsets {}
    set farthest {}
    foreach name [port_registers $port] {
      if {![dict exists $arrivals $name]} continue
      set offset [expr {[dict get $arrivals $name] - $mean}]
      lappend offsets $offset
      lappend farthest [list $name $offset]
    }
    if {[llength $offsets] == 0} {
      check 0 "$port has registers on port paths"
      continue
    }
    lassign [statistics $offsets] low average high
    puts [format "clock_tree: %s: %d port registers from %+.1f to %+.1f ps around the mean, skew %.1f ps" \
      $port [llength $offsets] $low $high [expr {$high - $low}]]
    foreach entry [lrange [lsort -real -decreasing -index 1 [lmap item $farthest {list [lindex $item 0] \
        [expr {abs([lindex $item 1])}]}]] 0 2] {
      puts [format "clock_tree: %s: port register %s at %.1f ps from the mean" $port {*}$entry]
    }
  }

} message]} {
  puts "clock_tree: FAIL $message"
  incr failures
}

finish
