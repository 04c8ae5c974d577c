# Clock-path slew at one corner and mode

set check_name clock_slew
source [file join [file dirname [info script]] check_common.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)

# Record every clock-path transition limit that the SDC sets, then apply it as usual
set clock_path_limits {}
rename ::set_max_transition {}
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list ::sta::set_max_transition {*}$args]
}

# Stop on any error with a failure
if {[catch {

  # Read the layout at this corner and mode
  puts "clock_slew: reading $layout_db at $corner in mode $mode"
  read_corner $corner
  read_layout
  read_mode $mode
  read_parasitics
  if {[llength $clock_path_limits] == 0} {
    error "the SDC of mode $mode sets no set_max_transition -clock_path"
  }

  # Find the limit of each clock, the tightest where several apply
  set limits [dict create]
  foreach arguments $clock_path_limits {
    set values [lsearch -all -inline -regexp [lrange $arguments 0 end-1] {^[0-9.eE+-]+$}]
    if {[llength $values] != 1} {
      error "cannot read the limit from set_max_transition $arguments"
    }
    set clocks [lindex $arguments end]
    if {[llength $clocks] == 0} {
      error "set_max_transition $arguments names no clock"
    }
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $limits $name] || [dict get $limits $name] > $values} {
        dict set limits $name $values
      }
    }
  }

  # Read the slew at every pin of each limited clock's tree
  dict for {name limit} $limits {
    set sources [get_property [get_clocks $name] sources]
    foreach source $sources {
      set port [get_name $source]
      set pins [dict get [clock_network $port] pins]
      set worst 0.0
      set worst_pin ""
      set over {}
      foreach pin_name $pins {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} {
          error "no timing pin $pin_name"
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $pin_name
        }
        if {$slew > $limit} {
          lappend over [format "%s %.1f ps" $pin_name $slew]
        }
      }
      puts [format "clock_slew: %s %s %s: %d pins, worst %.1f ps at %s, limit %s ps" $mode $corner $name \
        [llength $pins] $worst $worst_pin $limit]
      check [expr {[llength $over] == 0}] [format "%s %s %s clock pins within %s ps%s" $mode $corner $name $limit \
        [expr {[llength $over] ? " ([llength $over] over: [join [lrange $over 0 3] {, }])" : ""}]]
    }
  }

} message]} {
  puts "clock_slew: FAIL $message"
  incr failures
}

finish
