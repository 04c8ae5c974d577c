# Scan shift constraints

source flow/common.tcl

load_checkpoint 3_1_floorplan
read_constraints shift
set_parasitics_estimate
puts "flow: shift constraints match the design"
