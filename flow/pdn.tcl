# Power grid

source flow/common.tcl

load_checkpoint 3_2_tapcell

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Every layer from M5 up carries straps, so that each connection joins two adjacent layers. A via stack from M5
# straight to M8 leaves M6 landing pads as tall as the M8 strap, wider than the deck's 640 nm for M6 (M6.W.2), and
# V7 cuts at the pad's ends without M7 enclosure (V7.M7.EN.1).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart and V8 cuts too closely for the rule deck, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid over the M4 supply stripes, joined to the core grid's M6 straps that cross the macro
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Keep the M9 straps and their pins out of the keep-out while the grid is built.
set die [[ord::get_db_block] getDieArea]
set keepout_edge [expr {int(round($keepout_size * [[ord::get_db_block] getDbUnitsPerMicron]))}]
set m9_keepout [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M9] \
  [expr {[$die xMax] - $keepout_edge}] [expr {[$die yMax] - $keepout_edge}] [$die xMax] [$die yMax]]
pdngen
odb::dbObstruction_destroy $m9_keepout

# Check the supply nets
check_supply_pins
foreach net {VDD VSS} {
  utl::teeStringBegin
  set grid_error [catch {check_power_grid -net $net} message]
  set log [utl::teeStringEnd]
  if {$grid_error || [regexp {PSM-0039|[Uu]nconnected} $log]} {
    fail "$net grid does not reach every supply pin: $message"
  }
}
puts "flow: VDD and VSS reach every supply pin"

save_checkpoint 3_3_pdn
