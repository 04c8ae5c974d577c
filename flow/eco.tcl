# Timing ECO on the routed database

source flow/common.tcl
source flow/stage.tcl

set eco_dir $flow_dir/eco
set modes {func shift}
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "run"}]

# Repair targets
# The timing sessions read the same slack as sign-off to 0.01 ps, so a round starts only where sign-off's bound of
# 0 fails and a database that passes is left as it is. The repair itself times both corners in one session, which
# takes another reference register for the input budgets at FF (1.0 ps of hold apart), and times its new wires
# without parasitics (within 1 ps of the extracted figure). A round therefore repairs to 5 ps.
set setup_margin 5
set hold_margin 5
# A level with a hold floor above sign-off's bound also repairs where hold lies below it, and then to 5 ps above it.
if {$eco_hold_floor > 0} {
  set hold_margin [expr {$eco_hold_floor + 5}]
}
set buffer_percent 2
set delay_cell BUFx2_ASAP7_75t_L

# Run this script again in a session of its own
# Sign-off times each mode and corner alone, and OpenSTA takes one SDC a session. Extraction also rewrites the wires
# that it measures, so it runs only in a session that writes no database.
proc run_session {step label settings} {
  global flow_dir
  set log $flow_dir/logs/eco_$label.log
  set environment [list ECO_STEP=$step]
  dict for {name value} $settings {
    lappend environment ECO_[string toupper $name]=$value
  }
  puts "flow: eco $label ($step), log in $log"
  if {[catch {exec env {*}$environment openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco.tcl \
      > $log 2>@1} message]} {
    puts [exec tail -20 $log]
    fail "eco session $label stopped: [lindex [split $message \n] 0]"
  }
}

proc read_result {file} {
  set channel [open $file]
  set result [read $channel]
  close $channel
  return $result
}

# Load a checkpoint with extracted parasitics and the sign-off SDC of one mode
# The SPEF is read ahead of the SDC, because the SDC picks the register nearest the mean clock arrival for the port
# budgets from the timing that it finds. Read the other way round, input hold at FF read +12.2 ps where sign-off
# read -1.0 ps on the same layout.
proc load_mode {database mode corners spef} {
  load_checkpoint $database $corners
  set ::clock_tree_built 1
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  read_constraints $mode
}

# Count failing endpoints
proc failing_endpoints {path_delay} {
  set count 0
  foreach path [find_timing_paths -path_delay $path_delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path slack] < 0} {
      incr count
    }
  }
  return $count
}

# Split the loads of nets whose routed wires break the slew limit
# repair_design judges its buffering on estimated wires, which can be far shorter than the routed ones, and it leaves
# such a net as it is. In release 1.3's release run of 08e838b a BUFx10 placement buffer drove 91 loads over 84 fF:
# 13.7 ps at its pin and up to 327.5 ps at the far loads at FF, against the limit of 320 ps, and two rounds of
# repair_design counted the net repaired without a change. Here each such net keeps its near loads, and those whose
# slew on the extracted wires is above three quarters of the limit (the upper half by slew, should that be every
# load) move to a copy of the driver placed at their centroid. A violation line that does not parse, or a net without
# exactly one driver pin, stops the stage.
proc split_slow_nets {} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  report_check_types -violators -max_slew -max_count 100000
  set slew_report [utl::teeStringEnd]
  set pattern {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$}
  set violations [regexp -all -line {\(VIOLATED\)} $slew_report]
  set lines [regexp -all -inline -line $pattern $slew_report]
  if {[llength $lines] != 3 * $violations} {
    fail "eco: [expr {[llength $lines] / 3}] of $violations max-slew violation lines parsed"
  }
  set slow_nets [dict create]
  foreach {line pin limit} $lines {
    set net [get_nets -of_objects [get_pins $pin]]
    set name [get_full_name $net]
    if {![dict exists $slow_nets $name] || $limit < [dict get $slow_nets $name]} {
      dict set slow_nets $name $limit
    }
  }
  set split 0
  dict for {name limit} $slow_nets {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "eco: net $name breaks the slew limit and has [llength $drivers] driver pins"
    }
    set driver_master [get_property [get_cells -of_objects $drivers] ref_name]
    set cell [expr {[string match BUF* $driver_master] ? $driver_master : "BUFx6f_ASAP7_75t_L"}]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list $pin [get_property $pin slew_max]]
    }
    set loads [lsort -real -decreasing -index 1 $loads]
    set far {}
    foreach load $loads {
      if {[lindex $load 1] > 0.75 * $limit} {
        lappend far [lindex $load 0]
      }
    }
    if {[llength $far] == [llength $loads]} {
      set far {}
      foreach load [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
        lappend far [lindex $load 0]
      }
    }
    if {![llength $far]} {
      fail "eco: net $name breaks the slew limit but no load has more than three quarters of it"
    }
    set x 0
    set y 0
    foreach pin $far {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    # insert_buffer appends a number to the names that it is given.
    set buffer [insert_buffer -buffer_cell $cell -load_pins $far -buffer_name eco_slew_$split \
      -net_name eco_slew_net_$split]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $inst setPlacementStatus PLACED
    puts [format "flow: eco split %s (%s, %d loads): %d loads to %s %s at %.3f %.3f" $name $driver_master \
      [llength $loads] [llength $far] [$inst getName] $cell [expr {$x / [llength $far] / 1000.0}] \
      [expr {$y / [llength $far] / 1000.0}]]
    incr split
  }
  puts "flow: eco split $split nets for $violations max-slew violations"
}

# Time a mode at one corner, as sign-off does
if {$step eq "time"} {
  set corner $::env(ECO_CORNER)
  set spef $::env(ECO_SPEF)

  # Extract once a database
  if {![file exists $spef]} {
    load_checkpoint $::env(ECO_DATABASE) [list $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    puts "flow: wrote $spef"
    exit 0
  }

  set mode $::env(ECO_MODE)
  load_mode $::env(ECO_DATABASE) $mode [list $corner] $spef
  # Shift mode selects the scan inputs, so its functional D pins are unconstrained by design.
  if {$mode eq "func"} {
    check_timing_setup
  }

  # Collect slack, failing endpoints and electrical violations
  set result [dict create \
    setup [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] setup_failing [failing_endpoints max] \
    hold [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min] hold_failing [failing_endpoints min]]
  utl::teeStringBegin
  report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 1000
  set electrical [utl::teeStringEnd]
  dict set result electrical [regexp -all -line {\(VIOLATED\)} $electrical]

  # Write the report and the result
  set report $::env(ECO_REPORT)
  set channel [open $report w]
  puts $channel [format "%s %s setup WNS %.2f ps TNS %.2f ps (%d failing), hold WNS %.2f ps TNS %.2f ps (%d failing),\
%d slew, capacitance or fanout violations" $mode $corner [dict get $result setup] [dict get $result setup_tns] \
    [dict get $result setup_failing] [dict get $result hold] [dict get $result hold_tns] \
    [dict get $result hold_failing] [dict get $result electrical]]
  close $channel
  set path_delay [expr {$corner eq $slow_corner ? "max" : "min"}]
  report_checks -path_delay $path_delay -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  set channel [open $report a]
  puts $channel $electrical
  close $channel

  set channel [open $::env(ECO_RESULT) w]
  puts $channel $result
  close $channel
  exit 0
}

# Repair one mode on the routed database
if {$step eq "repair"} {
  set mode $::env(ECO_MODE)
  set start [clock seconds]
  load_mode $::env(ECO_DATABASE) $mode [list $slow_corner $fast_corner] $::env(ECO_SPEF)
  set_parasitics_estimate
  set block [ord::get_db_block]

  # Record every cell as read
  set before [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }

  global_route -start_incremental

  # Repair slew and capacitance, then setup and hold
  repair_design
  split_slow_nets
  repair_setup_and_hold $setup_margin $hold_margin $buffer_percent

  # Mend what the hold repair left
  # repair_timing -hold can leave a few endpoints (RSZ-0064), so each endpoint below the level's hold floor
  # (eco_hold_floor, 0 unless a level's goal asks more) gets a buffer ahead of its pin, where setup has 25 ps to
  # spare (the setup margin and about a BUFx2 at SS). The hold repair leaves the trunks of hold_free_ports alone, so
  # a register on such a trunk is mended here: in release 1.3's first full run, report_first and report_last to the
  # word registers stayed at +0.7 ps in func and -14.0 ps in shift at FF after two rounds.
  set short_pins {}
  foreach corner [list $fast_corner $slow_corner] {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $eco_hold_floor -group_path_count 1000 \
        -endpoint_path_count 1] {
      if {[$path slack] < $eco_hold_floor} {
        lappend short_pins [get_full_name [$path pin]]
      }
    }
  }
  set_dont_use [get_lib_cells */*_75t_SL]
  set mended 0
  foreach name [lsort -unique $short_pins] {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= $eco_hold_floor || [get_property $pin slack_max] < $setup_margin + 20} continue
    # eco_mend_depth buffers in a row ahead of the pin (1 unless a level sets more)
    for {set depth 0} {$depth < $eco_mend_depth} {incr depth} {
      set suffix [expr {$depth == 0 ? $mended : "${mended}_$depth"}]
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$suffix -net_name eco_hold_net_$suffix
    }
    incr mended
  }
  unset_dont_use [get_lib_cells */*_75t_SL]
  set_dont_use_cells
  puts "flow: eco mended $mended hold endpoints with $delay_cell"

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement is not clean after the ECO: $message"
  }

  # List the changed cells and the nets on their pins
  set changes {}
  set touched [dict create]
  set counts [dict create added 0 resized 0 moved 0 removed 0 reconnected 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set changed_nets $nets
    if {![dict exists $before $name]} {
      set change added
    } else {
      lassign [dict get $before $name] old_master old_x old_y old_orient old_nets
      if {$old_master ne $master} {
        set change resized
        lappend master "(was $old_master)"
      } elseif {$place ne [list $old_x $old_y $old_orient]} {
        set change moved
      } elseif {$nets ne $old_nets} {
        set change reconnected
        set changed_nets {}
        foreach net $nets old_net $old_nets {
          if {$net ne $old_net} {
            lappend changed_nets $net $old_net
          }
        }
      } else {
        continue
      }
    }
    dict incr counts $change
    lappend changes [format "%-11s %-40s %s at %.3f %.3f" $change $name $master \
      [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
    foreach net $changed_nets {
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
  }
  dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
      lappend changes [format "%-11s %-40s %s" removed $name [lindex $record 0]]
      foreach net [lindex $record 4] {
        if {$net ne ""} {
          dict set touched $net 1
        }
      }
    }
  }

  # Remove the wires of the changed nets
  set rerouted {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: eco changed [dict get $counts added] added, [dict get $counts resized] resized,\
    [dict get $counts moved] moved, [dict get $counts removed] removed cells; [llength $rerouted] nets to route"

  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

  # Route the changed nets
  # The router can stop on a pin without access point (DRT-1231) of a net that the ECO did not touch. That net's
  # wire is removed too and the router runs again.
  set drc_report $report_dir/eco_drc.txt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$status} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $log]
    if {$attempt == 3 || ![llength $pins]} {
      fail "detailed routing of the ECO stopped: $message"
    }
    foreach {match pin} $pins {
      set separator [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
      puts "flow: eco reroutes [$net getName] for $pin"
      lappend rerouted [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # Count the router's violations
  # Where the routing leaves violations, the wires of the signal nets that they name are removed and routed again,
  # twice at most. Release 1.3's second ECO round left two M2 shorts beside the west pins.
  proc eco_violations {drc_report} {
    set violations 0
    set nets {}
    if {[file exists $drc_report]} {
      set channel [open $drc_report]
      set text [read $channel]
      close $channel
      set violations [regexp -all -line {^\s*violation type:} $text]
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $nets} {
          lappend nets $name
        }
      }
    }
    return [list $violations $nets]
  }
  lassign [eco_violations $drc_report] violations violating_nets
  for {set retry 1} {$violations > 0 && $retry <= 2} {incr retry} {
    set cleared 0
    foreach name $violating_nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      if {$name ni $rerouted} {
        lappend rerouted $name
      }
    }
    puts "flow: eco routing left $violations violations; $cleared of their nets routed again"
    if {$cleared == 0} break
    if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      fail "detailed routing of the ECO stopped: $message"
    }
    lassign [eco_violations $drc_report] violations violating_nets
  }
  puts "flow: eco routing left $violations violations"
  check_antennas -report_file $report_dir/eco_antennas.txt

  check_slvt_share eco $slvt_eco_limit_pct
  save_checkpoint 5_5_eco

  # Write the change list and the round's result
  set channel [open $::env(ECO_REPORT) w]
  puts $channel [join $changes \n]
  puts $channel "Nets routed again: [join [lsort -unique $rerouted] {, }]"
  close $channel
  set channel [open $::env(ECO_RESULT) w]
  puts $channel [dict merge $counts [dict create rerouted [llength [lsort -unique $rerouted]] \
    violations $violations seconds [expr {[clock seconds] - $start}]]]
  close $channel
  exit 0
}

# Time both modes of one database, a corner at a time
proc time_modes {label database} {
  global eco_dir modes slow_corner fast_corner
  set spef $eco_dir/$label.spef
  run_session time ${label}_extract [dict create corner $slow_corner database $database spef $spef]
  set results [dict create]
  foreach mode $modes {
    foreach corner [list $slow_corner $fast_corner] {
      set name ${label}_${mode}_$corner
      run_session time $name [dict create mode $mode corner $corner database $database spef $spef \
        report $eco_dir/$name.txt result $eco_dir/$name.dict]
      dict set results $mode $corner [read_result $eco_dir/$name.dict]
    }
  }
  return $results
}

# Find the modes that fail setup, hold, slew, capacitance or fanout at either corner
proc failing_modes {results} {
  global modes slow_corner fast_corner eco_hold_floor
  set failing {}
  foreach mode $modes {
    foreach corner [list $slow_corner $fast_corner] {
      set result [dict get $results $mode $corner]
      if {[dict get $result setup] < 0 || [dict get $result hold] < $eco_hold_floor \
        || [dict get $result electrical] > 0} {
        lappend failing $mode
      }
    }
  }
  return [lsort -unique $failing]
}

proc report_timing_lines {channel label {prefix "  "}} {
  global eco_dir modes slow_corner fast_corner
  foreach mode $modes {
    foreach corner [list $slow_corner $fast_corner] {
      puts $channel "$prefix[lindex [split [read_result $eco_dir/${label}_${mode}_$corner.txt] \n] 0]"
    }
  }
}

# Time the routed database
set start [clock seconds]
file mkdir $eco_dir $report_dir $flow_dir/logs
file delete -force {*}[glob -nocomplain $eco_dir/*]
file delete -force $flow_dir/5_5_eco.odb
set report $report_dir/eco.txt
set results [time_modes before 5_4_detail_route]
report_timing_lines stdout before "flow: eco before, "
set failing [failing_modes $results]

# Leave a passing database as it is
if {![llength $failing]} {
  file copy -force $flow_dir/5_4_detail_route.odb $flow_dir/5_5_eco.odb
  file mtime $flow_dir/5_5_eco.odb [clock seconds]
  set channel [open $report w]
  puts $channel "ECO on 5_4_detail_route.odb: setup, hold, slew, capacitance and fanout pass in both modes."
  puts $channel "Nothing was changed, and 5_5_eco.odb is a copy of 5_4_detail_route.odb."
  puts $channel "\nTiming on extracted parasitics:"
  report_timing_lines $channel before
  puts $channel "\nRuntime [expr {[clock seconds] - $start}] s"
  close $channel
  puts "flow: eco found nothing to repair, wrote $flow_dir/5_5_eco.odb unchanged"
  puts "flow: eco report in $report"
  exit 0
}

# Repair the failing modes, one round each and at most two rounds
set database 5_4_detail_route
set spef $eco_dir/before.spef
set rounds {}
for {set round 1} {$round <= 2 && [llength $failing]} {incr round} {
  set mode [lindex $failing 0]
  puts "flow: eco round $round repairs $mode ([join $failing {, }] failing)"
  run_session repair round${round}_repair_$mode [dict create mode $mode database $database spef $spef \
    report $eco_dir/round${round}_changes.txt result $eco_dir/round${round}.dict]
  set round_result [read_result $eco_dir/round${round}.dict]
  lappend rounds [list $round $mode $round_result]
  set database 5_5_eco
  set spef $eco_dir/round$round.spef
  set results [time_modes round$round 5_5_eco]
  report_timing_lines stdout round$round "flow: eco after round $round, "
  set failing [failing_modes $results]
  if {[dict get $round_result violations] > 0} break
}

# Write the report
set channel [open $report w]
puts $channel "ECO on 5_4_detail_route.odb with the sign-off SDCs and extracted parasitics"
puts $channel "\nTiming before:"
report_timing_lines $channel before
foreach entry $rounds {
  lassign $entry round mode round_result
  puts $channel [format "\nRound %d repaired %s: %d cells added, %d resized, %d moved, %d removed, %d reconnected;\
%d nets routed again, %d router violations, %d s" $round $mode [dict get $round_result added] \
    [dict get $round_result resized] [dict get $round_result moved] [dict get $round_result removed] \
    [dict get $round_result reconnected] [dict get $round_result rerouted] [dict get $round_result violations] \
    [dict get $round_result seconds]]
  puts $channel [read_result $eco_dir/round${round}_changes.txt]
  puts $channel "Timing after round $round:"
  report_timing_lines $channel round$round
}
puts $channel "\nRuntime [expr {[clock seconds] - $start}] s"
close $channel
puts "flow: eco report in $report"

# Fail on router violations or timing that still fails
foreach entry $rounds {
  if {[dict get [lindex $entry 2] violations] > 0} {
    fail "ECO routing left [dict get [lindex $entry 2] violations] violations"
  }
}
if {[llength $failing]} {
  fail "timing still fails after the ECO in [join $failing { and }] (see $report)"
}
puts "flow: eco repaired timing, wrote $flow_dir/5_5_eco.odb"
