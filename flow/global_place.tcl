# Global placement

source flow/common.tcl

load_checkpoint 3_3_pdn
read_constraints func
set_parasitics_estimate

# Place without pins
global_placement -skip_io -density $place_density

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Place the pins against the cells
source flow/pins.tcl

# Place for timing
# Global routing of earlier placements found no overflow at 13% use, so routability mode, which took half the
# placement time, is left off.
global_placement -timing_driven -density $place_density

report_design_area
save_checkpoint 4_1_global_place
