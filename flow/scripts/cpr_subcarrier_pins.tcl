# Partition pins, in its own R0 frame

# Symbols enter on the north edge and leave on the south edge. The loop ports
# face the spine on the east edge, with clk at mid-height, where the top's
# clock root is level with it. The scan pins are left to the pin placer.
source $::env(PIN_ROWS_TCL)
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$height / 2}]

# symbols in, north edge
set symbol_pins [concat sym_valid_in [bus_bits sym_data_in]]
place_pin_row $symbol_pins north M5 [expr {0.30 * $width}] [expr {0.70 * $width}]

# output link, south edge
set link_pins [concat out_valid [bus_bits out_data] out_ready]
place_pin_row $link_pins south M5 [expr {0.30 * $width}] [expr {0.70 * $width}]

# clock
place_pin_row clk east M4 $middle $middle

# estimate and control above the clock
set control_pins [concat restart_in [bus_bits window_code_in] [bus_bits slicer_level_in] \
  adv_in rst out_afull wsum_full_out]
set estimate_pins [bus_bits est_in]
place_pin_row [concat $estimate_pins $control_pins] east M4 \
  [expr {$middle + 1.0}] [expr {0.90 * $height}]

# window sums below the clock
place_pin_row [lreverse [bus_bits wsum_out]] east M4 \
  [expr {0.10 * $height}] [expr {$middle - 1.0}]
