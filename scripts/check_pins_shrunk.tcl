# Pins of the shrunk top against the base's, from the two final databases

# BASE_INPUT and SHRUNK_INPUT name the two 6_final.odb files. A miss exits with
# 1, and a check that cannot run, whatever the cause, with 2. The supply pins
# are the M7 straps, which follow the core, so only signal pins are compared.
set failures 0
proc verdict {ok target figure} {
  upvar #0 failures failures
  if {$ok} {
    puts "pass  $target: $figure"
  } else {
    puts "FAIL  $target: $figure"
    incr failures
  }
}

# die and signal pins of a database, each pin as its sorted shapes
# {layer x_low y_low x_high y_high} in database units
proc read_pins {path} {
  if {![file readable $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set pins [dict create]
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$port getName] [lsort $shapes]
  }
  if {![dict size $pins]} {
    error "$path has no signal pins"
  }
  return [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $pins [$block getDefUnits]]
}

# edge of a pin on the die, from its first shape
proc edge_of {shapes die} {
  lassign $die left bottom right top
  lassign [lindex $shapes 0] - x_low y_low x_high y_high
  set edges {}
  if {$y_high == $top} { lappend edges north }
  if {$y_low == $bottom} { lappend edges south }
  if {$x_high == $right} { lappend edges east }
  if {$x_low == $left} { lappend edges west }
  return [expr {[llength $edges] == 1 ? $edges : "none"}]
}

if {[catch {
  lassign [read_pins $::env(BASE_INPUT)] base_die base_pins units
  lassign [read_pins $::env(SHRUNK_INPUT)] shrunk_die shrunk_pins
  set um [expr {1.0 / $units}]

  # outline
  # West, east and south stay, and the north edge moves down.
  lassign $base_die base_left base_bottom base_right base_top
  lassign $shrunk_die shrunk_left shrunk_bottom shrunk_right shrunk_top
  set shift [expr {$base_top - $shrunk_top}]
  verdict [expr {[list $base_left $base_bottom $base_right] eq [list $shrunk_left $shrunk_bottom $shrunk_right]}] \
    "west, east and south die edges unchanged" \
    [format "base %.3f %.3f %.3f, shrunk %.3f %.3f %.3f um" {*}[lmap value \
      [list $base_left $base_bottom $base_right $shrunk_left $shrunk_bottom $shrunk_right] {expr {$value * $um}}]]
  puts [format "info  north edge %.3f um lower" [expr {$shift * $um}]]
  if {[info exists ::env(NORTH_SHIFT)]} {
    verdict [expr {abs($shift * $um - $::env(NORTH_SHIFT)) < 0.0005}] "north edge $::env(NORTH_SHIFT) um lower" \
      [format "%.3f um lower" [expr {$shift * $um}]]
  }

  # names
  set missing [lmap name [dict keys $base_pins] {if {[dict exists $shrunk_pins $name]} continue; set name}]
  set extra [lmap name [dict keys $shrunk_pins] {if {[dict exists $base_pins $name]} continue; set name}]
  verdict [expr {![llength $missing] && ![llength $extra]}] "same signal pins" \
    "[dict size $base_pins] in the base, [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] added ([lrange $extra 0 4])"

  # west, east and south pins: layer and shape exactly
  set count [dict create north 0 south 0 east 0 west 0 none 0]
  set north {}
  set changed {}
  dict for {name shapes} $base_pins {
    set edge [edge_of $shapes $base_die]
    dict incr count $edge
    if {$edge eq "north"} {
      lappend north $name
      continue
    }
    if {![dict exists $shrunk_pins $name] || [dict get $shrunk_pins $name] ne $shapes} {
      lappend changed $name
    }
  }
  verdict [expr {![dict get $count none]}] "every base pin on one edge" "[dict get $count none] on none or a corner"
  verdict [expr {![llength $changed]}] "west, east and south pins keep layer and shape" \
    "[expr {[dict get $count west] + [dict get $count east] + [dict get $count south]}] compared\
    ([dict get $count west] west, [dict get $count east] east, [dict get $count south] south),\
    [llength $changed] changed ([lrange $changed 0 4])"

  # north pins: layer, x and height kept, each moved down by the die's shift
  set moved_wrong {}
  foreach name $north {
    if {![dict exists $shrunk_pins $name]} {
      continue
    }
    set base_shapes [dict get $base_pins $name]
    set shrunk_shapes [dict get $shrunk_pins $name]
    set expected [lmap shape $base_shapes {
      lassign $shape layer x_low y_low x_high y_high
      list $layer $x_low [expr {$y_low - $shift}] $x_high [expr {$y_high - $shift}]
    }]
    if {$shrunk_shapes ne $expected || [edge_of $shrunk_shapes $shrunk_die] ne "north"} {
      lappend moved_wrong $name
    }
  }
  verdict [expr {[llength $north] > 0 && ![llength $moved_wrong]}] \
    "north pins keep layer, x and size and move down with the edge" \
    [format "%d pins, %d not moved by exactly %.3f um (%s)" [llength $north] [llength $moved_wrong] \
      [expr {$shift * $um}] [lrange $moved_wrong 0 4]]

  # north pin order from west to east
  set order {}
  foreach pins [list $base_pins $shrunk_pins] {
    set placed {}
    foreach name $north {
      if {[dict exists $pins $name]} {
        lappend placed [list $name [lindex [dict get $pins $name] 0 1]]
      }
    }
    lappend order [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
  }
  set first_difference [expr {[lindex $order 0] eq [lindex $order 1] ? "none" : \
    [lsearch -exact -not [lmap base [lindex $order 0] shrunk [lindex $order 1] {expr {$base eq $shrunk}}] 1]}]
  verdict [expr {$first_difference eq "none"}] "north pin order" \
    "first difference at position $first_difference from the west"
} message]} {
  puts "ERROR  pin comparison could not run: $message"
  exit 2
}

puts "pin comparison of the shrunk top: $failures failed"
exit [expr {$failures ? 1 : 0}]
