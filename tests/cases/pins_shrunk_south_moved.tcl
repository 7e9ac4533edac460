# Bad input for the shrunk top's pin comparison: dm0_valid one M5 track east
# on the south edge
read_db $::env(CASE_INPUT)
set port [[ord::get_db_block] findBTerm dm0_valid]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2 + 48}]]
place_pin -pin_name dm0_valid -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
write_db $::env(CASE_OUTPUT)
