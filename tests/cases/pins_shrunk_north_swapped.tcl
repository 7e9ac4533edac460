# Bad input for the shrunk top's pin comparison: eq1_valid and eq1_ready
# swapped on the north edge
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set centres {}
foreach name {eq1_valid eq1_ready} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
place_pin -pin_name eq1_valid -layer M5 -location [list [lindex $centres 1] $top] -pin_size {0.024 0.240} \
  -force_to_die_boundary
place_pin -pin_name eq1_ready -layer M5 -location [list [lindex $centres 0] $top] -pin_size {0.024 0.240} \
  -force_to_die_boundary
write_db $::env(CASE_OUTPUT)
