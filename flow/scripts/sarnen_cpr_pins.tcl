# Top pins, in the equalizers' and the demapper's order

# Links sit on the north and south edges, one quarter of the width per lane.
# West and east pins stay below the band, so that the outline change never
# moves them: clock, reset and scan in the horizontal channel's rows, the
# configuration links in the rows of the north partitions. The scan inputs and
# outputs are placed after the chains are stitched.
source $::env(PIN_ROWS_TCL)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set partition [[$block findInst u_sc0] getMaster]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]

# outline figures of the macro placement
set west_margin $::env(WEST_MARGIN)
set south_margin $::env(SOUTH_MARGIN)
set spine $::env(SPINE)
set channel $::env(CHANNEL)
set east_column [expr {$west_margin + $width + $spine}]
set channel_bottom [expr {$south_margin + $height}]
set channel_middle [expr {$channel_bottom + $channel / 2}]
set band_bottom [expr {$channel_bottom + $channel + $height}]

# equalizer and demapper links, one quarter each, lane 0 westmost
for {set lane 0} {$lane < 4} {incr lane} {
  set column_left [expr {$lane < 2 ? $west_margin : $east_column}]
  set from [expr {$column_left + ($lane % 2) * $width / 2 + 2.0}]
  set to [expr {$from + $width / 2 - 4.0}]
  place_pin_row [concat eq${lane}_valid [bus_bits eq${lane}_data] eq${lane}_ready] north M5 $from $to
  place_pin_row [concat dm${lane}_valid [bus_bits dm${lane}_data] dm${lane}_ready] south M5 $from $to
}

# clock, reset and scan controls, west edge in the channel's rows
place_pin_row clk west M4 $channel_middle $channel_middle
place_pin_row {scan_clk scan_mode} west M4 [expr {$channel_middle - 1.2}] [expr {$channel_middle - 0.6}]
place_pin_row {rst_n scan_en} west M4 [expr {$channel_middle + 0.6}] [expr {$channel_middle + 1.2}]

# configuration links, in the rows of the north partitions
set configuration_top [expr {$band_bottom - 2.0}]
set configuration_bottom [expr {$band_bottom - 25.0}]
place_pin_row [concat cfg_in_valid [bus_bits cfg_in_data] cfg_in_ready [bus_bits cfg_id]] west M4 \
  $configuration_bottom $configuration_top
place_pin_row [concat cfg_out_valid [bus_bits cfg_out_data] cfg_out_ready] east M4 \
  $configuration_bottom $configuration_top
