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
