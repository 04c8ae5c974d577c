# 16-lane derivative settings

set design_name cjt_reconstructor16

# Floorplan
# Outline not fixed yet
set core_sites 3311
set core_rows 473
