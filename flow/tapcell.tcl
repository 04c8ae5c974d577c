# Tap cells

source flow/common.tcl

load_checkpoint 3_1_floorplan

# Insert taps and end caps
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_checkpoint 3_2_tapcell
