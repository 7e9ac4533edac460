# Top scan chains and their pins in the horizontal channel's rows

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(PIN_ROWS_TCL)

set block [ord::get_db_block]
set partition [[$block findInst u_sc0] getMaster]
set height [ord::dbu_to_microns [$partition getHeight]]
set channel_bottom [expr {$::env(SOUTH_MARGIN) + $height}]
set channel_top [expr {$channel_bottom + $::env(CHANNEL)}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]

# inputs beside the clock on the west edge, outputs across on the east edge
set scan_inputs [bus_bits scan_in]
set half [expr {[llength $scan_inputs] / 2}]
place_pin_row [lrange $scan_inputs 0 [expr {$half - 1}]] west M4 [expr {$channel_bottom + 0.5}] \
  [expr {$channel_middle - 1.8}]
place_pin_row [lrange $scan_inputs $half end] west M4 [expr {$channel_middle + 1.8}] \
  [expr {$channel_top - 0.5}]
place_pin_row [bus_bits scan_out] east M4 [expr {$channel_bottom + 0.5}] [expr {$channel_top - 0.5}]
