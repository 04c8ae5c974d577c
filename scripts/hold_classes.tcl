# Hold endpoints at the fast corner by class, on the final database with its extracted parasitics
#
#   env FLOW_DIR=... LEVEL_SETTINGS=... MODE=func openroad -exit scripts/hold_classes.tcl
#
# Each endpoint's worst hold path falls into one class: an input port starts it, an output port ends it, an SRAM pin
# ends it, a clock gate's enable ends it, a scan input (SI) ends it, or a register both starts it and ends it at D. For each class the script counts
# the endpoints below 40, 20, 10 and 5 ps and prints the worst path in full, clock paths expanded. It fails on any
# endpoint that fits no class, and on a path list that reaches its own length limit.

source flow/common.tcl

set mode $::env(MODE)
set corner $fast_corner
load_checkpoint 6_final [list $corner]
set ::clock_tree_built 1
read_spef $flow_dir/6_final.spef
read_constraints $mode

set limit 20000
set paths [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 -slack_max 40]
if {[llength $paths] >= $limit} {
  fail "hold_classes: $limit paths below 40 ps, the list may be cut short"
}
set bounds {40 20 10 5}
set classes {"input port" "output port" "SRAM input" "scan input" "clock gate enable" "register to register"}
foreach class $classes {
  dict set counts $class [lrepeat [llength $bounds] 0]
  dict set worst $class {}
}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  set end_inst [$end instance]
  if {[$start is_top_level_port]} {
    set class "input port"
  } elseif {[$end is_top_level_port]} {
    set class "output port"
  } elseif {[string match fake* [[$end_inst cell] name]]} {
    set class "SRAM input"
  } elseif {[string match ICG* [[$end_inst cell] name]]} {
    set class "clock gate enable"
  } elseif {[regexp {/SI$} $end_name]} {
    set class "scan input"
  } elseif {[regexp {/D$} $end_name]} {
    set class "register to register"
  } else {
    fail "hold_classes: no class for $end_name"
  }
  set row [dict get $counts $class]
  for {set i 0} {$i < [llength $bounds]} {incr i} {
    if {$slack < [lindex $bounds $i]} {
      lset row $i [expr {[lindex $row $i] + 1}]
    }
  }
  dict set counts $class $row
  set known [dict get $worst $class]
  if {$known eq "" || $slack < [lindex $known 0]} {
    dict set worst $class [list $slack [get_full_name $start] $end_name]
  }
}

puts "hold_classes: $mode at $corner, [llength $paths] endpoints below 40 ps"
puts [format "%-22s %6s %6s %6s %6s  %9s  %s" class "<40" "<20" "<10" "<5" "worst ps" "worst path"]
foreach class $classes {
  set known [dict get $worst $class]
  if {$known eq ""} {
    puts [format "%-22s %6d %6d %6d %6d  %9s" $class {*}[dict get $counts $class] -]
    continue
  }
  lassign $known slack start end
  puts [format "%-22s %6d %6d %6d %6d  %9.2f  %s -> %s" $class {*}[dict get $counts $class] $slack $start $end]
}
foreach class $classes {
  set known [dict get $worst $class]
  if {$known eq ""} continue
  puts "\nhold_classes: worst $class path"
  set to [get_pins -quiet [lindex $known 2]]
  if {$to eq ""} {
    set to [get_ports [lindex $known 2]]
  }
  report_checks -path_delay min -to $to -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
