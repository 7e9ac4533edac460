# Bad input for the final check: the routed partition with sym_valid_in moved
# from the north edge to the west edge
read_db $::env(CASE_INPUT)
place_pin -pin_name sym_valid_in -layer M4 -location {0 54.0} -pin_size {0.240 0.024} \
  -force_to_die_boundary
write_db $::env(CASE_OUTPUT)
