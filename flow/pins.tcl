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

# A level that keeps another release's abstract places every signal pin where that abstract has it
# (fixed_pins_file: lines "pin NAME DIRECTION USE LAYER x1 y1 x2 y2" in um, as scripts/lef_abstract.py writes them),
# and fails on a pin that lands anywhere else.
if {[info exists fixed_pins_file] && $fixed_pins_file ne ""} {
  set channel [open $fixed_pins_file]
  set lines [split [read $channel] \n]
  close $channel
  set placed 0
  foreach line $lines {
    if {[llength $line] != 9 || [lindex $line 0] ne "pin" || [lindex $line 3] ne "SIGNAL"} continue
    lassign $line - name - - layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -placed_status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "fixed pins: no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set want [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$want ne $have} {
      fail "fixed pins: $name at $have, not $want (dbu)"
    }
    incr placed
  }
  if {$placed != $ports} {
    fail "fixed pins: $placed pins placed from $fixed_pins_file for $ports ports"
  }
  puts "flow: $placed pins placed where $fixed_pins_file has them"
  return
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
