# Timing of the ECO's endpoints in a release's hand-off views

source flow/settings.tcl
suppress_msg 1212

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set cone_file $::env(CONE_FILE)
set mode func

proc fail {message} {
  puts "ECO TIMING FAIL: $message"
  exit 1
}

# Read the views at one corner
foreach vt {L SL} {
  foreach group $cell_groups {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]
    if {[llength $found] != 1} {
      fail "expected one $group ${vt}VT Liberty file at $corner in $lib_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
foreach view [list $design_name.v ${design_name}_$corner.spef ${design_name}_$mode.sdc] {
  if {![file isfile $views_dir/$view]} {
    fail "$views_dir/$view is missing"
  }
}
read_verilog $views_dir/$design_name.v
link_design $design_name
read_spef $views_dir/${design_name}_$corner.spef
read_sdc $views_dir/${design_name}_$mode.sdc
if {![file isfile $cone_file]} {
  fail "$cone_file is missing"
}
source $cone_file

# Report the worst path to each endpoint of the ECO
set path_delay [expr {$corner eq $slow_corner ? "max" : "min"}]
set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
puts [format "%-52s %10s  %s" endpoint "$check (ps)" "start"]
set worst ""
foreach endpoint $eco_endpoints {
  lassign [lindex $endpoint 0] kind name pin
  set escaped [string map {[ \\[ ] \\]} $name]/$pin
  set pins [get_pins -quiet $escaped]
  if {[llength $pins] != 1} {
    fail "no pin $name/$pin in $views_dir/$design_name.v"
  }
  set paths [find_timing_paths -to $pins -path_delay $path_delay -group_path_count 1]
  if {![llength $paths]} {
    fail "no timed path to $name/$pin"
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  puts [format "%-52s %10.1f  %s" $name/$pin $slack [get_full_name [get_property $path startpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

# Report the new input alone
foreach port $eco_changed_ports {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $path_delay -group_path_count 1]
  if {[llength $paths]} {
    puts [format "%-52s %10.1f  %s" "from $port" [expr {[[lindex $paths 0] slack] * 1e12}] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
  } else {
    puts [format "%-52s %10s" "from $port" "no path"]
  }
}
puts [format "eco: worst %s slack to the %d endpoints at %s: %.1f ps (%s)" $check [llength $eco_endpoints] $corner \
  $worst $views_dir]
