# Shared layout check procedures

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "build/flow/6_final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "cjt_reconstructor"}]
# A level with another clk period passes it as CLK_PERIOD_PS, and the func SDC reads it as clk_period_ps (release 1.3)
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
  set ::clk_period_ps $::env(CLK_PERIOD_PS)
}
set failures 0
suppress_message STA 1212

proc check {condition message} {
  global check_name failures
  if {$condition} {
    puts "$check_name: $message: ok"
  } else {
    puts "$check_name: FAIL $message"
    incr failures
  }
}

proc finish {} {
  global check_name failures
  set title [string toupper [string map {_ { }} $check_name]]
  if {$failures} {
    puts "$title FAIL ($failures failures)"
    exit 1
  }
  puts "$title PASS"
  exit 0
}

# Read one corner's Liberty
# Standard cells are read ahead of the macros, so that their units (ps and fF) hold for the SDC.
proc read_corner {corner} {
  global platform_dir
  set libraries {}
  # RVT too, for the levels that use it; the kit's one symbolic link names a second date for a view that is there
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lmap lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
        if {[file type $lib] eq "link"} continue
        set lib
      }]
      if {[llength $found] != 1} {
        error "expected one $group $vt Liberty file at $corner, found [llength $found]"
      }
      lappend libraries {*}$found
    }
  }
  lappend libraries $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib
  foreach library $libraries {
    read_liberty $library
  }
}

proc read_layout {} {
  global layout_db design
  if {![file isfile $layout_db]} {
    error "$layout_db is missing"
  }
  read_db $layout_db
  set block [ord::get_db_block]
  if {$block ne "NULL" && [$block getName] ne $design} {
    error "$layout_db holds [$block getName], expected $design"
  }
}

# Extract the routed wires, or estimate them on a database that is not routed yet
proc read_parasitics {} {
  global parasitics platform_dir
  switch -- $parasitics {
    extract {
      set routed 0
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
          incr routed
        }
      }
      if {$routed == 0} {
        error "the layout has no routed nets to extract"
      }
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

      # Annotate the extraction through a SPEF
      # extract_parasitics fills only the database, so without this the timer would see no wire on any net.
      close [file tempfile spef check_parasitics.spef]
      write_spef $spef
      read_spef $spef
      file delete $spef
    }
    placement {
      puts "$::check_name: note: parasitics are estimated from placement, not extracted"
      source $platform_dir/setRC.tcl
      estimate_parasitics -placement
    }
    default {
      error "PARASITICS is $parasitics, expected extract or placement"
    }
  }
}

proc read_mode {mode} {
  global sdc_dir design
  set ::clock_tree_built 1
  set sdc $sdc_dir/${design}_$mode.sdc
  if {![file isfile $sdc]} {
    error "$sdc is missing"
  }
  read_sdc $sdc
}

proc is_buffer {master} {
  foreach pattern {BUF* HB* INV* CKINV*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Walk a clock network from its port through buffers and clock gates
proc clock_network {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set root [$bterm getNet]
  set network [dict create buffers 0 gates 0 direct 0 widest 0 loads 0 pins {}]
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      dict lappend network pins "[$inst getName]/$pin"
      if {[is_buffer $master]} {
        dict incr network buffers
        set output [[$inst findITerm Y] getNet]
        # The tree builder balances load with buffers whose outputs are left open.
        if {$output eq "NULL"} {
          dict incr network loads
        } else {
          dict lappend network pins "[$inst getName]/Y"
          lappend pending $output
        }
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        dict incr network gates
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          dict lappend network pins "[$inst getName]/GCLK"
          lappend pending $output
        }
      } elseif {$net eq $root} {
        dict incr network direct
      }
    }
    dict set network widest [expr {max([dict get $network widest], $fanout)}]
  }
  return $network
}
