# Functional ECO: privileged APB writes

source flow/common.tcl
source flow/stage.tcl

set start_database $::env(ECO_START)
set cone_file $flow_dir/eco1_cones.tcl
set report $report_dir/functional_eco.txt
set port_buffer_cell BUFx4_ASAP7_75t_L
set start [clock seconds]
file mkdir $report_dir

# Find the changed registers' cones in the patched netlist
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
if {[catch {exec python3 eco/eco1_cones.py --netlist $flow_dir/1_synth.v --lib-dir $lib_dir --macro-libs {*}$macro_libs \
    --changed {apb_pprot[0]} --out $cone_file 2>@1} message]} {
  puts $message
  fail "the cone search stopped"
}
set cone_log $message
puts $cone_log
source $cone_file

# Load release 1.0's final database
read_libraries [list $slow_corner]
read_db $start_database
set_dont_use_cells
set_parasitics_estimate
set db [ord::get_db]
set block [ord::get_db_block]
puts "flow: eco starts from $start_database"

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)} [[$inst getMaster] getName]]
}

proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The database keeps a netlist name's brackets escaped
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}

# Record every cell as read
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    lappend fillers [$inst getName]
  }
}
remove_fillers
puts "flow: eco removed [llength $fillers] fillers for legalization; the final stage fills the rows again"

global_route -start_incremental

# Find the net that feeds a port's logic
# Input ports pass through hold buffers, then the port buffer, so the logic hangs on the last net of that chain.
set port_buffers {}
proc port_logic_net {port_name} {
  global block db port_buffer_cell port_buffers
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    fail "port $port_name is not in the database"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $port_name]
  }
  set net [$bterm getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [output_net $inst] eq "NULL"} break
    set net [output_net $inst]
  }

  # Buffer a port that had no load, like every other input
  if {[$net getName] eq [[$bterm getNet] getName] && ![llength [net_loads $net]]} {
    set name eco1_[regsub -all {[\[\]]} $port_name _]buffer
    set inst [odb::dbInst_create $block [$db findMaster $port_buffer_cell] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $buffered
    set box [$bterm getBBox]
    $inst setLocation [expr {max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax] - 1000, [$box xMin]))}] \
      [expr {max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax] - 1000, [$box yMin]))}]
    $inst setPlacementStatus PLACED
    lappend port_buffers $name
    puts "flow: eco buffers port $port_name with $name"
    set net $buffered
  }
  return $net
}

# Resolve a cone source to a database net
set cone_nets [dict create]
proc source_net {reference} {
  global block cone_nets
  lassign $reference kind name pin
  switch $kind {
    cone {
      if {![dict exists $cone_nets $name]} {
        dict set cone_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $cone_nets $name]
    }
    port {
      return [port_logic_net $name]
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        fail "cone source $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "cone source $name has no pin $pin"
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block eco1_[regsub -all {[\[\]./]} $name _]_$pin]
      }
      return [$iterm getNet]
    }
  }
  fail "unknown cone source $reference"
}

# Copy the cone gates
set new_cells {}
foreach gate $eco_gates {
  lassign $gate name master connections origin
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "no master $master for $name"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  foreach connection $connections {
    lassign $connection pin reference
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    $iterm connect [source_net $reference]
  }
  lappend new_cells $inst
}

# Move the endpoints to the new cones
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint target reference
  lassign $target kind name pin
  if {$kind ne "pin"} {
    fail "endpoint $target is not a cell pin"
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    fail "endpoint $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [source_net $reference]
}
puts "flow: eco copied [llength $new_cells] cone cells onto [llength $eco_endpoints] endpoints"

# Remove the gates left without loads
# A cell whose input is a port is the port's buffer and stays, so that every port keeps one.
set removed {}
set worklist {}
foreach net $old_nets {
  lappend worklist [$net getName]
}
while {[llength $worklist]} {
  set net [$block findNet [lindex $worklist 0]]
  set worklist [lrange $worklist 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} continue
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_sequential $inst] || [is_physical $inst]} continue
    set inputs {}
    set port_input 0
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $input eq "NULL" || [$input getSigType] ne "SIGNAL"} continue
      lappend inputs [$input getName]
      if {[llength [$input getBTerms]]} {
        set port_input 1
      }
    }
    if {$port_input} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend worklist {*}$inputs
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "flow: eco removed [llength $removed] cells left without loads"

# Place the new cells near the pins that they connect
set placed {}
foreach inst $new_cells {
  dict set placed [$inst getName] 0
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      foreach other [[$iterm getNet] getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $placed [$other_inst getName]] && ![dict get $placed [$other_inst getName]]} continue
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set core [$block getCoreArea]
    $inst setLocation [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] \
      [expr {max([$core yMin], min([$core yMax] - 1000, $y))}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
dict for {name done} $placed {
  if {!$done} {
    fail "eco cell $name has no placed neighbour"
  }
}

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# List the changes and the nets whose pins changed
set changes {}
set touched [dict create]
set counts [dict create added 0 resized 0 moved 0 reconnected 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {![dict exists $before $name]} {
    set change added
    set nets [lindex $state 4]
  } else {
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      set change resized
    } elseif {[lrange $old 1 3] ne [lrange $state 1 3]} {
      set change moved
    } elseif {[lindex $old 4] ne [lindex $state 4]} {
      set change reconnected
    } else {
      continue
    }
    set nets [concat [lindex $old 4] [lindex $state 4]]
  }
  dict incr counts $change
  lappend changes [format "%-11s %-44s %s at %.3f %.3f" $change $name [lindex $state 0] \
    [expr {[lindex $state 1] / 1000.0}] [expr {[lindex $state 2] / 1000.0}]]
  foreach net $nets {
    if {$net ne ""} {
      dict set touched $net 1
    }
  }
}
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL" || [regexp {^FILLER} [lindex $state 0]]} continue
  dict incr counts removed
  lappend changes [format "%-11s %-44s %s" removed $name [lindex $state 0]]
  foreach net [lindex $state 4] {
    if {$net ne ""} {
      dict set touched $net 1
    }
  }
}

# Remove the wires of the changed nets
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: eco added [dict get $counts added], reconnected [dict get $counts reconnected], removed\
  [dict get $counts removed] cells; [llength $rerouted] nets to route"

global_route -end_incremental -congestion_report_file $report_dir/functional_eco_congestion.rpt

# Route the changed nets
# The router can stop on a pin without access point (DRT-1231) of a net that the ECO did not touch. That net's
# wire is removed too and the router runs again.
set drc_report $report_dir/functional_eco_drc.txt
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
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "flow: eco routing left $violations violations"
if {$violations} {
  fail "the ECO's routing left $violations violations (see $drc_report)"
}
check_antennas -report_file $report_dir/functional_eco_antennas.txt
global_connect
check_supply_pins

save_checkpoint 5_4_detail_route

# Write the change report
set channel [open $report w]
puts $channel "Functional ECO on $start_database: privileged APB writes"
puts $channel "\nCone search:\n$cone_log"
puts $channel [format "\n%d cells added, %d reconnected, %d removed, %d moved, %d resized; %d nets routed again;\
%d fillers taken out for legalization and put back by the final stage; %d s" [dict get $counts added] \
  [dict get $counts reconnected] [dict get $counts removed] [dict get $counts moved] [dict get $counts resized] \
  [llength [lsort -unique $rerouted]] [llength $fillers] [expr {[clock seconds] - $start}]]
puts $channel "\nRemoved cells (left without loads once the endpoints took the new cones):"
foreach name [lsort $removed] {
  puts $channel "  $name"
}
puts $channel "\nChanges:"
puts $channel [join $changes \n]
puts $channel "\nNets routed again: [join [lsort -unique $rerouted] {, }]"
close $channel
puts "flow: eco report in $report"
