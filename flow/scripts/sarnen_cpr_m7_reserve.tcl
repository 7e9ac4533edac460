# Routing obstructions on the M7 tracks that the chip keeps

# The track plan already keeps the block's vertical M7 wires off every third
# track. An obstruction along each kept track keeps wrong-way M7 segments off
# it too. They are added after the power grid, which would otherwise see M7 as
# blocked and leave its M6 straps unconnected.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [ord::microns_to_dbu 0.016]
set pitch [ord::microns_to_dbu 0.192]
for {set x [ord::microns_to_dbu 0.144]} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
}
