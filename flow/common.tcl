# Shared stage setup

source flow/settings.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl
suppress_message ODB 227
suppress_message ODB 394

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc read_physical {} {
  global tech_lef cell_lefs platform_dir macro_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Standard cells are read ahead of the macros: the first Liberty sets the SDC units (ps and fF), and the macro views
# are in ns and pF.
proc read_libraries {corners} {
  global lib_dir cell_groups platform_dir macro_masters cell_vts
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach vt $cell_vts {
      foreach group $cell_groups {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib] {
          read_liberty {*}$corner_args $lib
        }
      }
    }
    foreach master $macro_masters {
      read_liberty {*}$corner_args $platform_dir/lib/NLDM/$master.lib
    }
  }
}

proc set_dont_use_cells {} {
  global dont_use_cells slvt_dont_use rvt_dont_use cell_vts
  set patterns [concat $dont_use_cells $slvt_dont_use]
  if {"R" in $cell_vts} {
    lappend patterns {*}$rvt_dont_use
  }
  foreach pattern $patterns {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

proc load_checkpoint {name {corners {SS}}} {
  global flow_dir
  read_libraries $corners
  read_db $flow_dir/$name.odb
  set_dont_use_cells
}

proc save_checkpoint {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  puts "flow: wrote $flow_dir/$name.odb"
}

# Count the SLVT share of the placed cells and fail above the level's bound for the stage (empty: no bound)
proc check_slvt_share {stage limit} {
  if {$limit eq ""} return
  set placed 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr placed
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$placed == 0} {
    fail "slvt share: no cells counted at $stage"
  }
  set share [expr {100.0 * $slvt / $placed}]
  set line [format "slvt share at %s: %d of %d cells, %.2f%% against %s%%" $stage $slvt $placed $share $limit]
  if {$share > $limit} {
    fail $line
  }
  puts "flow: $line"
}

# Fail on any SDC query that matches nothing.
proc read_constraints {mode} {
  global design_name
  utl::teeStringBegin
  read_sdc constraints/${design_name}_$mode.sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $misses]} {
    fail "constraints match nothing: [join $misses {; }]"
  }
}

proc set_parasitics_estimate {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_routing_layer
  source $platform_dir/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops power grid analysis, so they take the values of
  # the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}

# Fail on supply pins that no net reaches.
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    fail "$open supply pins unconnected"
  }
  puts "flow: every supply pin is connected"
}

# Fail on unconstrained endpoints and other setup faults.
proc check_timing_setup {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    fail "check_setup is not clean"
  }
  puts "flow: check_setup is clean"
}

# The clock port behind a register's clock pin, through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [$driver getMaster]
    set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set next [$driver findITerm $input]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc scan_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Logic region: the rows between the report queues and the subband column, below the basis tables, which hold the
# lanes, the tree and the normalizer. Returns the box in database units, each edge a macro halo away from its macro.
proc logic_region {block} {
  global macro_halo
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {int(round($macro_halo * $dbu))}]
  set core [$block getCoreArea]
  set x1 [$core xMin]
  set x2 [$core xMax]
  set y1 [$core yMin]
  set y2 [$core yMax]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeregfile_128x64" && [string match -nocase *queue* [$inst getName]]} {
      set x1 [expr {max($x1, [$box xMax] + $halo)}]
    } elseif {$master eq "fakeregfile_128x64"} {
      set y2 [expr {min($y2, [$box yMin] - $halo)}]
    } elseif {$master eq "fakeram7_256x32"} {
      set x2 [expr {min($x2, [$box xMin] - $halo)}]
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

# Row area inside a box, and the area of the placed standard cells that lie inside it (by their centres), in um2
proc box_fill {block box} {
  lassign $box x1 y1 x2 y2
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set dx [expr {min([$rbox xMax], $x2) - max([$rbox xMin], $x1)}]
    set dy [expr {min([$rbox yMax], $y2) - max([$rbox yMin], $y1)}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + double($dx) * $dy / $dbu / $dbu}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    set cx [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
    set cy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
    if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $row_area $cell_area]
}
