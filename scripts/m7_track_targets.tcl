# Top M7 target, shared by the floorplan and final checks

# a third of the M7 tracks left to the chip
# Every third track (0.144 um past each 0.192 um step) must stay out of the
# block's track grid and carry no shape of the block: wires, vias and pins of
# any net, supply straps included, fill, and the M7 geometry of its macros.
# The routing obstructions on those tracks are the reservation itself.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m7_layers [list $m7 [$tech findLayer V6] [$tech findLayer V7]]
set pitch [ord::microns_to_dbu 0.192]
set kept_offset [ord::microns_to_dbu 0.144]
set half_width [expr {[$m7 getWidth] / 2}]
set kept_count [expr {([[$block getDieArea] xMax] - $half_width - $kept_offset) / $pitch + 1}]

# block tracks on a kept one
set grid [$block findTrackGrid $m7]
set block_tracks {}
for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} {
  lassign [$grid getGridPatternX $pattern] origin count step
  for {set index 0} {$index < $count} {incr index} {
    lappend block_tracks [expr {$origin + $index * $step}]
  }
}
set on_kept 0
foreach x $block_tracks {
  if {($x - $kept_offset) % $pitch == 0} {
    incr on_kept
  }
}
set total_tracks [expr {[llength $block_tracks] + $kept_count}]

# Counts a shape spanning x0 to x1 that touches a kept track's wire, and
# returns whether it does.
set kept_shapes {}
set kept_examples {}
proc kept_shape {kind name x0 x1} {
  global pitch kept_offset half_width kept_shapes kept_examples
  set first [expr {-((-($x0 - $half_width - $kept_offset)) / $pitch)}]
  set x [expr {$kept_offset + $first * $pitch}]
  if {$x > $x1 + $half_width} {
    return 0
  }
  dict incr kept_shapes $kind
  if {[llength $kept_examples] < 4} {
    lappend kept_examples "$kind of $name at [um $x]"
  }
  return 1
}

# A via counts once, by the first of its M7 and cut boxes on a kept track.
proc via_on_m7 {kind name via x y} {
  global m7_layers
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] in $m7_layers &&
        [kept_shape $kind $name [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]} {
      return
    }
  }
}

# supply straps and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        via_on_m7 "strap via" [$net getName] $via {*}[$box getViaXY]
      } elseif {[$box getTechLayer] in $m7_layers} {
        kept_shape strap [$net getName] [$box xMin] [$box xMax]
      }
    }
  }
}

# routed wires and vias
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7} {
          set point [$path_shape cget -point]
          via_on_m7 via [$net getName] $via [$point getX] [$point getY]
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        kept_shape wire [$net getName] [$shape xMin] [$shape xMax]
      }
    }
  }
}

# block pins
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] in $m7_layers} {
        kept_shape pin [$port getName] [$box xMin] [$box xMax]
      }
    }
  }
}

# fill
foreach fill [$block getFills] {
  if {[$fill getTechLayer] in $m7_layers} {
    set rect [$fill getRect]
    kept_shape fill fill [$rect xMin] [$rect xMax]
  }
}

# macro pins and obstructions on M7, placed upright or mirrored in y
set m7_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set spans {}
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[$box getTechLayer] in $m7_layers} {
            lappend spans [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] in $m7_layers} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    if {[llength $spans]} {
      dict set m7_masters [$master getName] $spans
    }
  }
}
if {[dict size $m7_masters]} {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $m7_masters $name]} {
      continue
    }
    set box [$inst getBBox]
    foreach span [dict get $m7_masters $name] {
      lassign $span x0 x1
      switch [$inst getOrient] {
        R0 - MX { kept_shape macro [$inst getName] [expr {[$box xMin] + $x0}] [expr {[$box xMin] + $x1}] }
        MY - R180 { kept_shape macro [$inst getName] [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}] }
        default { kept_shape macro [$inst getName] [$box xMin] [$box xMax] }
      }
    }
  }
}

set shape_count 0
set kinds {}
dict for {kind count} $kept_shapes {
  incr shape_count $count
  lappend kinds "$count $kind"
}
verdict [expr {!$on_kept && !$shape_count}] "every third M7 track kept free for the chip" \
  [format "%d of %d tracks kept (%.1f%%), %d block tracks on them, %d shapes on them%s" $kept_count $total_tracks \
    [expr {100.0 * $kept_count / $total_tracks}] $on_kept $shape_count \
    [expr {$shape_count ? " ([join $kinds {, }], [join $kept_examples {, }])" : ""}]]
