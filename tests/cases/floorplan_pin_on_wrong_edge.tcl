# Bad input for the floorplan check: the placed partition with sym_valid_in on
# the west edge instead of the north edge, written as a DEF
set partition [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/flow/cpr_subcarrier"}]
read_db $partition/results/asap7/cpr_subcarrier/base/3_place.odb
place_pin -pin_name sym_valid_in -layer M4 -location {0 54.0} -pin_size {0.240 0.024} \
  -force_to_die_boundary
write_def $partition/wrong_edge.def
