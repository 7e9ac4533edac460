# Targets of one level on its final layout

# CHECK_LEVEL names the level's folder and CHECK_INPUT its 6_final.odb. A
# miss exits with 1, and a check that cannot run, whatever the cause, with 2.
set project [file normalize [file dirname [info script]]/..]

# design and outline of each level folder
# The shrunk revision of the top keeps the design sarnen_cpr, and its north
# edge lies 14.04 um (5% of the base's height) further south. The tapeout
# revision is an ECO on the shrunk one's layout.
set levels {
  cpr_subcarrier {design cpr_subcarrier}
  sarnen_cpr {design sarnen_cpr die {238.776 280.8}}
  sarnen_cpr_shrunk {design sarnen_cpr die {238.776 266.76}}
  sarnen_cpr_snapshot {design sarnen_cpr die {238.776 266.76}}
  sarnen_cpr_metal_fix {design sarnen_cpr die {238.776 266.76}}
}

if {[catch {
  source $project/scripts/check_procs.tcl
  set level $::env(CHECK_LEVEL)
  if {![dict exists $levels $level]} {
    error "no targets for a level $level"
  }
  set design [dict get $levels $level design]
  if {![file readable $::env(CHECK_INPUT)]} {
    error "no database $::env(CHECK_INPUT)"
  }
  read_db $::env(CHECK_INPUT)
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    error "$::env(CHECK_INPUT) holds [$block getName], not $design"
  }

  # A placed database would pass the M7 target with no signal wire to judge.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    error "$::env(CHECK_INPUT) holds no routed wires"
  }

  set die [box_um [$block getDieArea]]
  lassign $die die_left die_bottom die_right die_top
  set die_width [expr {$die_right - $die_left}]
  set die_height [expr {$die_top - $die_bottom}]
  lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top

  # outline
  # The south-west corner stays at the origin, so that the pins on the other
  # three edges keep their places between the revisions.
  if {[dict exists $levels $level die]} {
    lassign [dict get $levels $level die] width height
    verdict [expr {abs($die_left) < 0.001 && abs($die_bottom) < 0.001 && abs($die_width - $width) < 0.001 &&
        abs($die_height - $height) < 0.001}] \
      "die of $width x $height um from the origin" \
      [format "%.3f x %.3f um from (%.3f, %.3f)" $die_width $die_height $die_left $die_bottom]
  }

  # utilization
  # The partition's plan is 52% +/- 2 when it is placed. Cells only grow
  # after that, so a final figure below 50% means that the core was enlarged.
  set utilization [core_utilization $block]
  set core_size [format "%.3f x %.3f um core" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
  if {$level eq "cpr_subcarrier"} {
    verdict [expr {$utilization >= 50.0}] \
      "utilization at least 50%, the floor of the 52% +/- 2 at placement (cells, taps and macros over the core)" \
      [format "%.1f%% of a %s" $utilization $core_size]
  } else {
    puts [format "info  utilization (cells, taps and macros over the core): %.1f%% of a %s" $utilization $core_size]
  }

  # SLVT share of the standard cells
  set count [dict create cells 0 slvt 0 fill 0 decap 0 tap 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type]} {
      continue
    }
    if {$type eq "CORE_WELLTAP"} {
      dict incr count tap
    } elseif {$type eq "CORE_SPACER"} {
      dict incr count [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
    } else {
      dict incr count cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        dict incr count slvt
      }
    }
  }
  set slvt_share [expr {100.0 * [dict get $count slvt] / max(1, [dict get $count cells])}]
  verdict [expr {[dict get $count cells] > 0 && $slvt_share <= 25.0}] "SLVT at most 25% of the standard cells" \
    [format "%.1f%% (%d of %d, leaving out %d fill, %d decap and %d tap cells)" $slvt_share \
      [dict get $count slvt] [dict get $count cells] [dict get $count fill] [dict get $count decap] [dict get $count tap]]

  # M7 tracks and connection points of the chip
  # Each revision has its own connection points in its sign-off configuration.
  if {$design eq "sarnen_cpr"} {
    source $project/scripts/m7_track_targets.tcl
    set power_config $project/signoff/$level.toml
    source $project/scripts/power_source_targets.tcl
  }

  # pin edges and order
  set pins [signal_pins $block]
  source $project/scripts/pin_targets_$design.tcl
} message]} {
  puts "ERROR  final check of [expr {[info exists level] ? $level : "a level"}] could not run: $message"
  exit 2
}

puts "final check of $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
