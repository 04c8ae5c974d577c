# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

set west_pins {report_*}
set east_pins {precoder_*}
set south_pins {apb_* scan_* clk rst_n}

# Fail on a port without a side
set sided [llength [get_ports [concat $west_pins $east_pins $south_pins]]]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$sided != $ports} {
  fail "$sided of $ports ports have a side"
}

# Report pins on the west edge between the report queues
set queue_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match -nocase *queue* [$inst getName]]} {
    lappend queue_edges [list [expr {[[$inst getBBox] yMin] / double($dbu)}] [expr {[[$inst getBBox] yMax] / double($dbu)}]]
  }
}
set queue_edges [lsort -real -index 0 $queue_edges]
set west_low [expr {[lindex $queue_edges 0 1] + $macro_halo}]
set west_high [expr {[lindex $queue_edges end 0] - $macro_halo}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names $west_pins

# Precoder pins on the east edge below the keep-out
set east_high [expr {$die_height - $keepout_size - $macro_halo}]
set_io_pin_constraint -region right:0-$east_high -pin_names $east_pins

# APB, scan, clocks and resets on the south edge
set_io_pin_constraint -region bottom:* -pin_names $south_pins

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude right:$east_high-$die_height
