# Trials 22a and 22b (runs/19-snapshot-eco.rst), not in the flow: the snapshot
# ECO's route session with routed nets held as special nets.
# Run as eco/snapshot/eco_snapshot_route.tcl is (RUN_SCRIPT of the ECO's ORFS
# call, SNAPSHOT_ROUTE_IN=6_snapshot_placed.odb), on a copy of run 21d's
# 6_snapshot_placed.odb. Run 22b is this file; run 22a held every routed net
# (hold_halo -1 here), from an earlier text without the release rule.
#
# The detailed router takes up any net in a window where it repairs a
# marker, and has no option to hold chosen nets (run 21d: 504 start nets
# routed again beside the new cells in the layout session, 91 more in the
# repair's). So every net that still has its wires is held for the session:
# its wires are copied into special wires and the net is marked special,
# which the router reads as fixed shapes of that net and does not route.
# Only the nets without wires (new nets, and nets whose pins changed, whose
# wires the calling session removed) are routed. The copies go and the flags
# are cleared before the database is written, so each held net leaves with
# the wires it came with. The router takes a global route guide on a special
# net for an error (DRT-0218), so the held nets' guides are kept aside and
# given back with the same boxes, layers and flags.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SNAPSHOT_ROUTE_IN) 6_1_fill.sdc
set block [ord::get_db_block]

# Routed nets within this distance of a cell or port that a net to route
# reaches are left to the router. With every routed net held (run 22a), the
# router stopped at 271 markers, 131 of them M2 shorts, where new nets reach
# pins under start wires.
set hold_halo 0.5

proc via_name {shape} {
  if {[$shape getTechVia] ne "NULL"} {
    return [$shape getTechVia]
  }
  return [$shape getVia]
}

# Boxes around the cells and ports that the nets to route reach, in buckets
# of bucket_size for the look-up.
proc pin_regions {block nets halo bucket_size} {
  set regions [dict create]
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend boxes [$iterm getBBox]
      } else {
        lappend boxes [[$iterm getInst] getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes $box
        }
      }
    }
    foreach box $boxes {
      set region [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      lassign $region x1 y1 x2 y2
      for {set i [expr {$x1 / $bucket_size}]} {$i <= $x2 / $bucket_size} {incr i} {
        for {set j [expr {$y1 / $bucket_size}]} {$j <= $y2 / $bucket_size} {incr j} {
          dict lappend regions "$i,$j" $region
        }
      }
    }
  }
  return $regions
}

proc in_regions {regions bucket_size x1 y1 x2 y2} {
  for {set i [expr {$x1 / $bucket_size}]} {$i <= $x2 / $bucket_size} {incr i} {
    for {set j [expr {$y1 / $bucket_size}]} {$j <= $y2 / $bucket_size} {incr j} {
      if {![dict exists $regions "$i,$j"]} {
        continue
      }
      foreach region [dict get $regions "$i,$j"] {
        lassign $region a1 b1 a2 b2
        if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Every routed signal net becomes a special net with its wires as special
# wires, but for the nets with a wire within halo of a cell or port that a net
# to route reaches: the router may take those up to reach the new pins.
proc hold_routed_nets {block to_route halo} {
  set bucket_size [ord::microns_to_dbu 2.0]
  set regions [dict create]
  if {$halo >= 0} {
    set regions [pin_regions $block $to_route [ord::microns_to_dbu $halo] $bucket_size]
  }
  set held {}
  set released 0
  set shapes 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[llength [$net getSWires]]} {
      utl::error FLW 1142 "snapshot route: [$net getName] has special wires already"
    }
    set boxes {}
    set near 0
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {!$near && [in_regions $regions $bucket_size {*}$box]} {
          set near 1
        }
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          lappend boxes [list via [via_name $shape] [$point getX] [$point getY]]
        } else {
          lappend boxes [list wire [$shape getTechLayer] {*}$box]
        }
      }
    }
    if {$near} {
      incr released
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      if {[lindex $box 0] eq "via"} {
        lassign $box - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $box - layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      incr shapes
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    lappend held [list $net $guides]
  }
  utl::info FLW 1143 [format "snapshot route: %d routed nets held as special nets (%d shapes), %d left to the router\
    within %.1f um of a cell or port that a net to route reaches" [llength $held] $shapes $released $halo]
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $connected
    }
  }
}

set to_route {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend to_route $net
  }
}
utl::info FLW 1144 "snapshot route: [llength $to_route] nets to route"
set held [hold_routed_nets $block $to_route $hold_halo]

detailed_route -output_drc $::env(SNAPSHOT_ROUTE_DRC) -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
set markers [drt::detailed_route_num_drvs]
release_nets $held
set routed [design_is_routed]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(SNAPSHOT_ROUTE_OUT)

set stream [open $::env(RESULTS_DIR)/$::env(SNAPSHOT_ROUTE_OUT).markers w]
puts $stream "markers $markers routed $routed"
close $stream
