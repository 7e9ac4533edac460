# Clock mux at the crossing of the spine and the horizontal channel

# The tree's root is the clock mux. Fixing it where the spine crosses the
# channel puts it the same distance from the four partitions' clk pins, in
# both revisions of the outline. Each cell goes to the first free sites of the
# row nearest the crossing.
set block [ord::get_db_block]
set partition [[$block findInst u_sc0] getMaster]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]
set crossing_x [expr {$::env(WEST_MARGIN) + $width + $::env(SPINE) / 2}]
set crossing_y [expr {$::env(SOUTH_MARGIN) + $height + $::env(CHANNEL) / 2}]

proc free_site {row x_start width} {
  set block [ord::get_db_block]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$row_box xMin] + (($x_start - [$row_box xMin]) / $site) * $site}]
  while {$x + $width <= [$row_box xMax]} {
    set taken 0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
          [$box xMin] < $x + $width && [$box xMax] > $x} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      return $x
    }
    incr x $site
  }
  utl::error FLW 941 "no free site for the clock mux in row [$row getName]"
}

set target_y [ord::microns_to_dbu $crossing_y]
set nearest ""
foreach row [$block getRows] {
  set distance [expr {abs([[$row getBBox] yMin] - $target_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $row
    set best $distance
  }
}

set x [ord::microns_to_dbu [expr {$crossing_x - 1.0}]]
foreach inst [$block getInsts] {
  if {![string match u_clock_mux* [$inst getName]]} {
    continue
  }
  set cell_width [[$inst getMaster] getWidth]
  set x [free_site $nearest $x $cell_width]
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x [[$nearest getBBox] yMin]
  $inst setPlacementStatus FIRM
  utl::info FLW 942 "[$inst getName] fixed at ([ord::dbu_to_microns $x], [ord::dbu_to_microns [[$nearest getBBox] yMin]])"
  incr x $cell_width
}
