# Top pin targets, shared by the floorplan and final checks

# band and channel rows from the partitions
lassign [box_um [[$block findInst u_sc1] getBBox]] - channel_top - band_bottom
lassign [box_um [[$block findInst u_sc0] getBBox]] - - - channel_bottom

# link pins: lanes in order on the north and south edges, each ready beside its link
foreach {edge prefix} {north eq south dm} {
  set lane_ranges {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set places [pins_on_edge [list ${prefix}${lane}_*] $edge]
    set xs [lmap place $places {lindex $place 2}]
    dict set lane_ranges $lane [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  set ordered 1
  for {set lane 1} {$lane < 4} {incr lane} {
    if {[lindex [dict get $lane_ranges $lane] 0] <= [lindex [dict get $lane_ranges [expr {$lane - 1}]] 1]} {
      set ordered 0
    }
  }
  verdict $ordered "${prefix}0 to ${prefix}3 in order from west to east on the $edge edge, each lane together" \
    [join [dict values $lane_ranges] ", "]
}

# west and east pins below the band, clock and scan in the channel's rows
set west_pins [pins_on_edge {cfg_in_* cfg_id* clk rst_n scan_clk scan_mode scan_en scan_in*} west]
set east_pins [pins_on_edge {cfg_out_* scan_out*} east]
set high {}
set outside_channel {}
foreach place [concat $west_pins $east_pins] {
  lassign $place name edge x y
  if {$y > $band_bottom || $y > $die_top - 20.0} {
    lappend high $name
  }
  if {[regexp {^(clk|rst_n|scan_)} $name] && ($y < $channel_bottom || $y > $channel_top)} {
    lappend outside_channel $name
  }
}
verdict [expr {![llength $high]}] "west and east pins below the band and 20 um under the top" \
  "[llength $high] above[expr {[llength $high] ? ", [lrange $high 0 3]" : ""}]"
verdict [expr {![llength $outside_channel]}] "clock, reset and scan pins in the channel's rows" \
  "[llength $outside_channel] outside[expr {[llength $outside_channel] ? ", [lrange $outside_channel 0 3]" : ""}]"
