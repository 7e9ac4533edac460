# Top floorplan: partitions in a 2x2 array, deskew register files in the band

set west_margin $::env(WEST_MARGIN)
set south_margin $::env(SOUTH_MARGIN)
set spine $::env(SPINE)
set channel $::env(CHANNEL)

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "no instance $name"
  }
  return $inst
}

# partitions
# West column R0, east column MY, so every inner edge faces the spine and no
# partition is flipped in y. Quadrants follow the pin order of the lanes.
set partition [find_instance u_sc0]
set width [ord::dbu_to_microns [[$partition getMaster] getWidth]]
set height [ord::dbu_to_microns [[$partition getMaster] getHeight]]
set east_column [expr {$west_margin + $width + $spine}]
set north_row [expr {$south_margin + $height + $channel}]
set band_bottom [expr {$north_row + $height}]

foreach {name x y orientation} [list \
    u_sc0 $west_margin $south_margin R0 \
    u_sc1 $west_margin $north_row R0 \
    u_sc2 $east_column $north_row MY \
    u_sc3 $east_column $south_margin MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [find_instance $name] setPlacementStatus FIRM
}

# deskew register files
# Each stands upright in the band at the outer side of its lane's quarter of
# the north edge, mirrored so that its pins face the rest of the quarter, where
# the lane's input register and FIFO control sit between the equalizer pins and
# the partition's symbol pins. The base sits just above the partitions, low
# enough that the file still fits once the outline change takes 5% of the die
# height off the band.
set die [[ord::get_db_block] getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set base [expr {ceil(($band_bottom + 0.9) / 0.048) * 0.048}]
set clearance 2.16
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {u_deskew(\d)} [$inst getName] -> lane]} {
    utl::error FLW 932 "register file [$inst getName] belongs to no deskew lane"
  }
  set file_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set column_left [expr {$lane < 2 ? $west_margin : $east_column}]
  if {$lane % 2 == 0} {
    set x [expr {$column_left + $clearance}]
    set orientation MY
  } else {
    set x [expr {$column_left + $width - $clearance - $file_width}]
    set orientation R0
  }
  set x [expr {round($x / 0.432) * 0.432}]
  place_macro -macro_name [$inst getName] -location [list $x $base] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
