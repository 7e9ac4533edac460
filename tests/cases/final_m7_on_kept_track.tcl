# Bad input for the final check: a 10 um M7 wire of eq0_valid's net on the
# kept track at x = 115.344 um (0.144 + 600 x 0.192), with a via to M6
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [[$block findBTerm eq0_valid] getNet]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
set x [ord::microns_to_dbu 115.344]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x [ord::microns_to_dbu 100.0]
$encoder addPoint $x [ord::microns_to_dbu 110.0]
$encoder addTechVia [$tech findVia VIA67]
$encoder end
write_db $::env(CASE_OUTPUT)
