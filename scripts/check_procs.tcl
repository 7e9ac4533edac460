# Procedures shared by the floorplan and final layout checks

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

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# cells, taps and macros over the core, in percent
proc core_utilization {block} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [box_um [$block getCoreArea]] left bottom right top
  return [expr {100.0 * $cell_area / (($right - $left) * ($top - $bottom))}]
}

# pins: edge and centre of each port
proc pin_place {port} {
  upvar #0 die die
  lassign $die left bottom right top
  set box {}
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set box [box_um $shape]
      set layer [[$shape getTechLayer] getName]
    }
  }
  if {$box eq ""} {
    return [list none 0 0 none]
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set edge inside
  if {abs($y1 - $top) < 0.01} { set edge north }
  if {abs($y0 - $bottom) < 0.01} { set edge south }
  if {abs($x1 - $right) < 0.01} { set edge east }
  if {abs($x0 - $left) < 0.01} { set edge west }
  return [list $edge $x $y $layer]
}

proc signal_pins {block} {
  set pins {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$port getName] [pin_place $port]
  }
  return $pins
}

# Every port matching one of patterns lies on edge; returns their places.
proc pins_on_edge {patterns edge} {
  upvar #0 pins pins
  set matched {}
  set wrong {}
  dict for {name place} $pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend matched [list $name {*}$place]
        if {[lindex $place 0] ne $edge} {
          lappend wrong "$name ([lindex $place 0])"
        }
        break
      }
    }
  }
  set count [llength $matched]
  verdict [expr {$count > 0 && ![llength $wrong]}] "pins [join $patterns {, }] on the $edge edge" \
    "$count pins[expr {[llength $wrong] ? ", off: [lrange $wrong 0 4]" : ""}]"
  return $matched
}
