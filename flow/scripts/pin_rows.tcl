# Pins in rows along one edge of the die

# Places the pins of names, in that order, evenly from one point of an edge to
# another, each on a track of its layer. Positions run along the edge in um
# from the die's lower left corner.
proc place_pin_row {names edge layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$tracks getGridPatternX 0] origin count step
  } else {
    lassign [$tracks getGridPatternY 0] origin count step
  }
  set origin [ord::dbu_to_microns $origin]
  set step [ord::dbu_to_microns $step]

  set count [llength $names]
  set spacing [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set depth 0.240
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $spacing}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    switch $edge {
      north { set location [list $along $height]; set size [list 0.024 $depth] }
      south { set location [list $along 0.0]; set size [list 0.024 $depth] }
      east  { set location [list $width $along]; set size [list $depth 0.024] }
      west  { set location [list 0.0 $along]; set size [list $depth 0.024] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Bits of a bus port from low to high, as many as the design has
proc bus_bits {name} {
  set bits {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$port getName] -> base bit] && $base eq $name} {
      lappend bits [list $bit [$port getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 951 "no bits of bus $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
