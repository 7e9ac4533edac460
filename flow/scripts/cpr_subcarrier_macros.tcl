# Partition register files, upright along the west edge

# Both stand flush with the core's west edge, mirrored (MY) so that their pins
# face the logic. The trailing-edge file serves the correlator in the north
# half, the await file the output derotator in the south half. Origins sit on a
# 2.16 um grid in y, where rows (0.27 um) and M4 tracks (0.048 um) agree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

proc place_register_file {pattern x center} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "expected one register file matching $pattern, found [llength $found]"
  }
  set inst [lindex $found 0]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {round(($center - $height / 2) / 2.16) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
}

place_register_file *u_trail* $core_left [expr {$core_bottom + 0.75 * $core_height}]
place_register_file *u_await* $core_left [expr {$core_bottom + 0.25 * $core_height}]
