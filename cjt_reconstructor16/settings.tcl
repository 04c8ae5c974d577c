# 16-lane derivative settings

set design_name cjt_reconstructor16

# Floorplan
# The outline is fixed from the derivative's first synthesis: 3,514 sites by 502 rows inside a 2.16 um margin, a die
# of 194.076 x 139.860 um. The specification's section on the derivative derives it at 45% utilization and 1.4 to 1.
set core_sites 3514
set core_rows 502

# Placement
# The shift SDC holds scan_enable at the scan flip-flops and leaves the port free, so the port switches in shift
# and takes a port buffer like every other switching input.
set buffered_case_ports {scan_enable}

# Timing
# precoder_ready feeds the output and skid registers' short valid and last paths and, through the skid buffer's
# select of 49 loads, the setup-critical path into precoder_data. The second pass's hold repairs put two buffers
# (74 ps at SS) on its trunk, so the hold repairs leave the trunk alone and delay the short branches instead.
set hold_free_ports {precoder_ready}
