# Top targets, sourced by check_floorplan.tcl

puts [format "info  utilization (cells, taps and macros over the core): %.1f%% over a %.3f x %.3f um die" \
  $utilization $die_width $die_height]

# partitions in a 2x2 array, inner edges facing the spine
set boxes {}
foreach {name quadrant orientation} {u_sc0 SW R0 u_sc1 NW R0 u_sc2 NE MY u_sc3 SE MY} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 "partition $name in the $quadrant quadrant" "missing"
    continue
  }
  set box [box_um [$inst getBBox]]
  dict set boxes $quadrant $box
  lassign $box x0 y0 x1 y1
  set west [expr {($x0 + $x1) / 2 < $die_width / 2}]
  set south [expr {($y0 + $y1) / 2 < $die_height / 2}]
  set placed [expr {$west == [string match *W $quadrant] && $south == [string match S* $quadrant]}]
  verdict [expr {$placed && [$inst getOrient] eq $orientation}] "partition $name $orientation in the $quadrant quadrant" \
    [format "%s at (%.3f, %.3f)" [$inst getOrient] $x0 $y0]
}

# channels, margin and band
if {[dict size $boxes] == 4} {
  set spine [expr {[lindex [dict get $boxes NE] 0] - [lindex [dict get $boxes NW] 2]}]
  set spine_south [expr {[lindex [dict get $boxes SE] 0] - [lindex [dict get $boxes SW] 2]}]
  set channel [expr {[lindex [dict get $boxes NW] 1] - [lindex [dict get $boxes SW] 3]}]
  set channel_east [expr {[lindex [dict get $boxes NE] 1] - [lindex [dict get $boxes SE] 3]}]
  set south_margin [expr {[lindex [dict get $boxes SW] 1] - $die_bottom}]
  set band [expr {$die_top - [lindex [dict get $boxes NW] 3]}]
  set band_after [expr {$band - 0.05 * $die_height}]
  verdict [expr {$spine <= 12.0 && $spine > 11.0 && abs($spine - $spine_south) < 0.001}] "spine of at most 12 um" \
    [format "%.3f um" $spine]
  verdict [expr {$channel <= 12.0 && abs($channel - 10.0) <= 0.1 && abs($channel - $channel_east) < 0.001}] \
    "horizontal channel of about 10 um" [format "%.3f um" $channel]
  verdict [expr {abs($south_margin - 5.0) <= 0.1}] "south margin of 5 um for the output buffers" \
    [format "%.3f um" $south_margin]
  verdict [expr {$band >= 48.0 && $band <= 50.0 && $band_after >= 35.0}] \
    "north band 48 to 50 um, at least 35 um after the outline change" \
    [format "%.3f um, %.3f um after 5%% of the height goes" $band $band_after]
  set band_bottom [lindex [dict get $boxes NW] 3]
  set channel_bottom [lindex [dict get $boxes SW] 3]
  set channel_top [lindex [dict get $boxes NW] 1]
}

# deskew register files: upright in the band, lane order west to east
set lanes {}
set misplaced {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {![regexp {u_deskew(\d)} [$inst getName] -> lane]} {
    lappend misplaced "[$inst getName] in no lane"
    continue
  }
  dict set lanes $lane $x0
  if {[$inst getOrient] ni {R0 MY} || $y0 < $band_bottom || $y1 > $die_top - 0.05 * $die_height} {
    lappend misplaced "[$inst getName] [$inst getOrient] at y $y0 to $y1"
  }
}
set order [lsort -integer [dict keys $lanes]]
set by_x [lsort -real -index 1 [lmap lane $order {list $lane [dict get $lanes $lane]}]]
verdict [expr {$order eq {0 1 2 3} && [lmap entry $by_x {lindex $entry 0}] eq {0 1 2 3} && ![llength $misplaced]}] \
  "four deskew register files upright in the band, lanes 0 to 3 west to east, inside the shrunk outline" \
  "[llength $order] files[expr {[llength $misplaced] ? ", [lrange $misplaced 0 3]" : ""}]"

source $project/scripts/pin_targets_sarnen_cpr.tcl

source $project/scripts/m7_track_targets.tcl
source $project/scripts/power_source_targets.tcl

# supply vias on every band register file
# Only M4 to M5 vias count: they land on the file's own supply bars.
set via_counts {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  foreach supply {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr count
        }
      }
    }
    dict set via_counts "[$inst getName] $supply" $count
  }
}
set starved [dict filter $via_counts value 0]
verdict [expr {[dict size $via_counts] == 8 && ![dict size $starved]}] "every band register file has M4 to M5 vias on both supplies" \
  [join [lmap {key count} $via_counts {format "%s %d" [lindex [split $key .] 0]/[lindex $key 1] $count}] ", "]
