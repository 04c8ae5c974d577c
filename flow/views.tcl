# Hand-off views at one corner

source flow/common.tcl

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Load one corner with extracted parasitics
# With several corners in one session the fast model takes the slow clock-to-output, so each corner has its own.
load_checkpoint 6_final [list $corner]
set ::clock_tree_built 1

# Read the final SDC without port drivers
# write_timing_model counts a port's driving cell into every arc, which a parent's own drivers then count again.
set channel [open $flow_dir/6_final.sdc]
set constraints [read $channel]
close $channel
set model_sdc $flow_dir/6_final_model.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp [split $constraints \n] {^set_driving_cell}] \n]
close $channel
read_sdc $model_sdc
read_spef $flow_dir/6_final.spef

# Write the timing model
# The model carries the tree's insertion delay but no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib
puts "flow: wrote $views_dir/${design_name}_$corner.lib"

# Write the abstract once, at the slow corner
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  puts "flow: wrote $views_dir/$design_name.lef"
}
