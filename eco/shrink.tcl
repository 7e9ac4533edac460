# Shrunk outline on the base's placed database

# We start from the base's 3_place: its scan chains are stitched in placement
# order, so an earlier start would stitch them again in another order and
# change the logic. The clock tree, repair and routing are built again by the
# flow's own later stages.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_0_base.odb 3_0_base.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# new outline
set die [$block getDieArea]
set core [$block getCoreArea]
set old_die_top [$die yMax]
set old_core_top [$core yMax]
set die_top [ord::microns_to_dbu [lindex $::env(DIE_AREA) 3]]
set core_top [ord::microns_to_dbu [lindex $::env(CORE_AREA) 3]]
set shift [expr {$old_die_top - $die_top}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$old_core_top - $core_top != $shift || $shift % $row_height} {
  utl::error FLW 990 "the die and core tops must both move by whole rows"
}
utl::info FLW 991 [format "north edge %.3f um lower, %d rows" [ord::dbu_to_microns $shift] [expr {$shift / $row_height}]]

# fixed cells
# Partitions, register files and the clock root keep their places, so each
# must already lie inside the new core.
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    dict set fixed [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    if {[[$inst getBBox] yMax] > $core_top} {
      utl::error FLW 992 "[$inst getName] reaches above the new core"
    }
  }
}

# register files of lanes 1 and 2
# In the base, every file stands at the outer side of its lane's quarter,
# which for lanes 1 and 2 is beside the spine. With the band cut to 35.64 um
# they reach from the partitions to 1.1 um below the north edge, and the two
# beside the spine became walls between the lanes and the spine's top, where
# the global router overflowed 5,854 times on M5 and M7 (run 10). They move to
# the other end of their quarters, as lanes 0 and 3 stand at theirs: lane 1's
# at the quarter's west end, mirrored so that its pins face east, and lane 2's
# at the east end, its pins facing west. The north pins of both lanes already
# span the whole quarter, over the files too, as lane 0's and 3's do. Cells
# under a file's new place are legalized out of it with the rest below.
set clearance [ord::microns_to_dbu 2.16]
set file_grid [ord::microns_to_dbu 0.432]
foreach {lane partition side orientation} {1 u_sc1 west MY 2 u_sc2 east R0} {
  set file [$block findInst u_deskew$lane.u_sram.u_macro]
  set box [[$block findInst $partition] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set width [[$file getMaster] getWidth]
  if {$side eq "west"} {
    set x [expr {$middle + $clearance}]
  } else {
    set x [expr {$middle - $clearance - $width}]
  }
  set x [expr {round(double($x) / $file_grid) * $file_grid}]
  lassign [$file getLocation] old_x y
  $file setPlacementStatus PLACED
  $file setOrient $orientation
  $file setLocation $x $y
  $file setPlacementStatus FIRM
  dict set fixed [$file getName] [list [$file getLocation] [$file getOrient]]
  utl::info FLW 997 [format "%s from x %.3f to %.3f um, %s" [$file getName] [ord::dbu_to_microns $old_x] \
    [ord::dbu_to_microns $x] $orientation]
}

# The band's rows above the partitions' halo are made whole again, so that
# the tap cell script cuts them around the files' new places.
set band_bottom [expr {[[[$block findInst u_sc1] getBBox] yMax] + [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]}]
set band_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom} {
    dict set band_rows [$box yMin] [list [$row getSite] [$row getOrient]]
    odb::dbRow_destroy $row
  }
}
set site_width [[lindex [dict values $band_rows] 0 0] getWidth]
set sites [expr {([$core xMax] - [$core xMin]) / $site_width}]
set index 0
foreach y [lsort -integer [dict keys $band_rows]] {
  lassign [dict get $band_rows $y] site orientation
  odb::dbRow_create $block band_row_$index $site [$core xMin] $y $orientation HORIZONTAL $sites $site_width
  incr index
}
utl::info FLW 998 "$index band rows made whole"

# north pins
# Each pin on the north edge moves down by the shift with its shape and layer.
set north_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set on_north 0
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box yMax] == $old_die_top} {
        set on_north 1
      }
    }
    if {!$on_north} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x_low y_low x_high y_high
      odb::dbBox_create $bpin $layer $x_low [expr {$y_low - $shift}] $x_high [expr {$y_high - $shift}]
    }
    $bpin setPlacementStatus $status
    incr north_pins
  }
}
utl::info FLW 993 "$north_pins north pins moved"

# power grid, reserved M7 tracks and tap cells
# All three are built again below by the top's own scripts for the new core.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMax] == $old_die_top} {
    odb::dbObstruction_destroy $obstruction
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
utl::info FLW 994 "$taps tap cells taken out"

# rows, die and core
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $core_top} {
    odb::dbRow_destroy $row
  }
}
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $die_top]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $core_top]

# tracks
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

# band cells
# Only the cells in the rows that are taken out move: each goes to the new top
# row above its old place, and legalization finds it the nearest free site.
# On the run 08e base, pressing the whole band together in proportion instead
# gave 11% more wire after legalization and cost the gain loop's paths into
# the combiner 100 ps at placement.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y + [[$inst getMaster] getHeight] > $core_top} {
    $inst setLocation $x [expr {$core_top - $row_height}]
    incr moved
  }
}
utl::info FLW 995 "$moved cells from the rows taken out"

source $::env(TAPCELL_TCL)

source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)

# legalization and placement repair
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Nothing fixed may have moved.
dict for {name place} $fixed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient]] ne $place} {
    utl::error FLW 996 "$name moved or was removed"
  }
}

report_design_area
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
