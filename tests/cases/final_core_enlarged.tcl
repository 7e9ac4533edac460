# Bad input for the final check: the routed partition with its die and core
# grown by a fifth in each direction, as if enlarged to close timing
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach {area setter} {getDieArea setDieArea getCoreArea setCoreArea} {
  set box [$block $area]
  set rect [odb::Rect]
  $rect init [$box xMin] [$box yMin] [expr {[$box xMax] * 6 / 5}] [expr {[$box yMax] * 6 / 5}]
  $block $setter $rect
}
write_db $::env(CASE_OUTPUT)
