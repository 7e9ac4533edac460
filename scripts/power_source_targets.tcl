# Top IR sources on the M7 straps, shared by the floorplan and final checks

# chip connection points from the sign-off configuration, the base's unless
# power_config names another
if {![info exists power_config]} {
  set power_config $project/signoff/sarnen_cpr.toml
}
set config [open $power_config]
set inside 0
set source_net ""
set sources {}
foreach line [split [read $config] "\n"] {
  if {[string match "# begin chip connection points*" $line]} {
    set inside 1
  } elseif {[string match "# end chip connection points*" $line]} {
    set inside 0
  }
  if {!$inside} {
    continue
  }
  regexp {^sources\.(\w+)} $line -> source_net
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line] {
    lappend sources [list $source_net $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  }
}
close $config

# straps of each net on the points' layers
set straps {}
foreach point $sources {
  lassign $point net layer
  if {[dict exists $straps "$net $layer"]} {
    continue
  }
  dict set straps "$net $layer" {}
  set net_object [$block findNet $net]
  if {$net_object eq "NULL"} {
    continue
  }
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        dict lappend straps "$net $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Each point must lie on a strap of its net. Along a strap the points may be
# at most 10 um apart, and at most 5 um from either end.
set off {}
set rows {}
foreach point $sources {
  lassign $point net layer x y
  set found 0
  foreach strap [dict get $straps "$net $layer"] {
    lassign $strap x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      dict lappend rows "$net $layer $strap" $y
      set found 1
      break
    }
  }
  if {!$found} {
    lappend off "$net at ([um $x], [um $y])"
  }
}
set widest_gap 0
set widest_end 0
dict for {key ys} $rows {
  lassign $key net layer x0 y0 x1 y1
  set ys [lsort -integer $ys]
  set widest_end [tcl::mathfunc::max $widest_end [expr {[lindex $ys 0] - $y0}] [expr {$y1 - [lindex $ys end]}]]
  foreach lower [lrange $ys 0 end-1] upper [lrange $ys 1 end] {
    set widest_gap [tcl::mathfunc::max $widest_gap [expr {$upper - $lower}]]
  }
}
verdict [expr {[llength $sources] && ![llength $off] && $widest_gap <= [ord::microns_to_dbu 10.0]
    && $widest_end <= [ord::microns_to_dbu 5.0]}] \
  "chip connection points on their nets' M7 straps, at most 10 um apart and 5 um from the ends" \
  [format "%d points on %d straps, %d off%s, gaps up to %.3f um, %.3f um at the ends" [llength $sources] \
    [dict size $rows] [llength $off] [expr {[llength $off] ? " ([lrange $off 0 3])" : ""}] \
    [um $widest_gap] [um $widest_end]]

# strap pieces off the plan's pitch, which get no point
set bare {}
dict for {key boxes} $straps {
  lassign $key net layer
  foreach strap $boxes {
    if {![dict exists $rows "$net $layer $strap"]} {
      lassign $strap x0 y0 x1 y1
      lappend bare [format "%s at x %.3f, y %.3f to %.3f" $net [um [expr {($x0 + $x1) / 2}]] [um $y0] [um $y1]]
    }
  }
}
if {[llength $bare]} {
  puts "info  [llength $bare] M7 strap pieces without a chip connection point: [join $bare {, }]"
}
