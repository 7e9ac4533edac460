# Snapshot ECO on the outline change's routed database: patch cells, placement and routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_snapshot_start.odb 6_snapshot_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
source $::env(PROJECT_ROOT)/eco/snapshot/eco_snapshot_procs.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set stage_start [clock seconds]

# inputs
set patch [read_patch $::env(SNAPSHOT_PATCH)]
if {[dict get $patch module] ne "cpr_snapshot_eco"} {
  utl::error FLW 1101 "snapshot: the patch netlist holds [dict get $patch module], not cpr_snapshot_eco"
}
set taps [dict create]
set stream [open $::env(SNAPSHOT_TAPS)]
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] port kind object
  if {![dict exists [dict get $patch directions] $port]} {
    utl::error FLW 1102 "snapshot: tap map row $port is no port of the patch"
  }
  dict set taps $port [list $kind $object]
}
close $stream
foreach port [dict get $patch ports] {
  if {![dict exists $taps $port]} {
    utl::error FLW 1103 "snapshot: port $port of the patch has no row in the tap map"
  }
}
utl::info FLW 1104 "snapshot: [llength [dict get $patch cells]] patch cells, [dict size $taps] ports"

write_start_state $block $results/6_snapshot_start.state

# The incremental global route follows every edit from here on.
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# pins of each patch net
set aliases [dict create]
foreach pair [dict get $patch aliases] {
  dict set aliases [lindex $pair 0] [lindex $pair 1]
}
proc patch_net {bit} {
  global aliases
  while {[dict exists $aliases $bit]} {
    set bit [dict get $aliases $bit]
  }
  return $bit
}
set patch_pins [dict create]
foreach cell [dict get $patch cells] {
  lassign $cell name master pins
  foreach {pin bit} $pins {
    dict lappend patch_pins [patch_net $bit] [list $name $pin]
  }
}

# ports onto the layout's nets
# Every D pin's old net is read before any D pin is moved to its new net.
set index [register_index $block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set nets [dict create]
set anchors [dict create]
set joined [dict create]
set redriven {}
set tap_buffers {}
set clock_bit ""
dict for {port row} $taps {
  lassign $row kind object
  set bit [patch_net $port]
  if {![dict exists $patch_pins $bit]} {
    utl::info FLW 1105 "snapshot: port $port ($kind) reaches no patch cell and is left open"
    continue
  }
  switch -- $kind {
    clock {
      set clock_bit $bit
    }
    net - old_d {
      set iterm [register_iterm $index $object]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 1106 "snapshot: $object has no net for $port"
      }
      dict set nets $bit $net
      dict set joined [$net getName] 1
      dict lappend anchors $bit [lrange [$iterm getAvgXY] 1 2]
    }
    tap {
      set iterm [register_iterm $index $object]
      set net [$iterm getNet]
      set name [db_name "snapshot_tap.$port"]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      if {$buffer eq "NULL"} {
        utl::error FLW 1107 "snapshot: tap buffer $name exists already"
      }
      set output [odb::dbNet_create $block [db_name "snapshot.$port"]]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
      $buffer setPlacementStatus PLACED
      lappend tap_buffers $buffer
      dict set nets $bit $output
      dict set joined [$net getName] 1
      dict lappend anchors $bit [list [expr {$x + [[$driver getMaster] getWidth]}] $y]
    }
    port {
      set terminal [$block findBTerm $object]
      if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
        utl::error FLW 1108 "snapshot: no port net $object for $port"
      }
      set net [$terminal getNet]
      dict set nets $bit $net
      dict set joined [$net getName] 1
      set box [$terminal getBBox]
      dict lappend anchors $bit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    new_d {
      set iterm [register_iterm $index $object]
      set net [odb::dbNet_create $block [db_name "snapshot.$port"]]
      dict set nets $bit $net
      lappend redriven [list $iterm $net]
      dict lappend anchors $bit [lrange [$iterm getAvgXY] 1 2]
    }
    default {
      utl::error FLW 1109 "snapshot: tap map kind $kind of $port is unknown"
    }
  }
}
foreach pair $redriven {
  lassign $pair iterm net
  $iterm disconnect
  $iterm connect $net
}

# patch cells
# Each plain flop becomes the scan flop of the same drive and threshold
# voltage, as flow/scripts/scan_swap.tcl swaps the top's own.
set flops {}
set patch_cells {}
foreach cell [dict get $patch cells] {
  lassign $cell name master_name pins
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    set master_name SDFHx${drive}_ASAP7_75t_$flavor
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1110 "snapshot: no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1111 "snapshot: an instance $name exists already"
  }
  lappend patch_cells $inst
  foreach {pin bit} $pins {
    set bit [patch_net $bit]
    if {$bit eq $clock_bit} {
      if {$pin ne "CLK"} {
        utl::error FLW 1112 "snapshot: the clock reaches $name/$pin"
      }
      lappend flops $inst
      continue
    }
    if {![dict exists $nets $bit]} {
      if {[dict exists [dict get $patch directions] $bit]} {
        utl::error FLW 1113 "snapshot: port $bit has no net in the layout"
      }
      dict set nets $bit [odb::dbNet_create $block [db_name "snapshot.$bit"]]
    }
    [$inst findITerm $pin] connect [dict get $nets $bit]
  }
}
utl::info FLW 1114 "snapshot: [llength $patch_cells] patch cells and [llength $tap_buffers] tap buffers added,\
  [llength $flops] flops, [llength $redriven] D pins driven by the patch"

# placement
# Each patch cell starts at the centre of the layout pins that its nets
# reach, and then moves to the mean of its nets' centres, other patch cells
# included, for a few passes. Tap buffers stay beside their drivers.
set cell_nets [dict create]
set net_cells [dict create]
foreach cell [dict get $patch cells] {
  lassign $cell name master pins
  foreach {pin bit} $pins {
    set bit [patch_net $bit]
    if {$bit ne $clock_bit} {
      dict lappend cell_nets $name $bit
      dict lappend net_cells $bit $name
    }
  }
}
set all_x 0
set all_y 0
set all_count 0
dict for {bit points} $anchors {
  foreach point $points {
    incr all_x [lindex $point 0]
    incr all_y [lindex $point 1]
    incr all_count
  }
}
set middle [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
set places [dict create]
dict for {name bits} $cell_nets {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach bit $bits {
    if {[dict exists $anchors $bit]} {
      foreach point [dict get $anchors $bit] {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
    }
  }
  dict set places $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $middle}]
}
for {set pass 0} {$pass < 20} {incr pass} {
  set next [dict create]
  dict for {name bits} $cell_nets {
    set sum_x 0.0
    set sum_y 0.0
    foreach bit $bits {
      set points {}
      if {[dict exists $anchors $bit]} {
        set points [dict get $anchors $bit]
      }
      foreach other [dict get $net_cells $bit] {
        if {$other ne $name} {
          lappend points [dict get $places $other]
        }
      }
      if {![llength $points]} {
        set points [list [dict get $places $name]]
      }
      set net_x 0.0
      set net_y 0.0
      foreach point $points {
        set net_x [expr {$net_x + [lindex $point 0]}]
        set net_y [expr {$net_y + [lindex $point 1]}]
      }
      set sum_x [expr {$sum_x + $net_x / [llength $points]}]
      set sum_y [expr {$sum_y + $net_y / [llength $points]}]
    }
    dict set next $name [list [expr {round($sum_x / [llength $bits])}] [expr {round($sum_y / [llength $bits])}]]
  }
  set places $next
}
# The patch cells stay in the north band beside cpr_config, spread over its
# whitespace. Where the spine meets the band, the combiner's coefficient
# registers and the spine's wires leave no room: with the cells drawn there by
# the estimate taps, 305 of the router's 492 markers lay in one 10 um square
# (x 120 to 130 um, y 230 to 240 um), and detailed routing did not converge.
# Packed at their centroids in the band above it, they left the same knot.
# So each cell takes the nearest 4 um bin of the band whose fill, the free
# space of the finished layout, still has room for it in a quarter of its width.
lassign [list [ord::microns_to_dbu $::env(SNAPSHOT_BAND_X_LOW)] [ord::microns_to_dbu $::env(SNAPSHOT_BAND_Y_LOW)] \
  [ord::microns_to_dbu $::env(SNAPSHOT_BAND_X_HIGH)]] band_x_low band_y_low band_x_high
set core [$block getCoreArea]
set bin [ord::microns_to_dbu 4.0]
set room [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $band_x_low && $x < $band_x_high && $y >= $band_y_low} {
    dict incr room [list [expr {$x / $bin}] [expr {$y / $bin}]] [expr {[[$inst getMaster] getWidth] / 4}]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $patch_cells] {
  set name [$inst getName]
  set place $middle
  if {[dict exists $places [string map {\\[ [ \\] ]} $name]]} {
    set place [dict get $places [string map {\\[ [ \\] ]} $name]]
  }
  lassign $place target_x target_y
  set width [expr {[[$inst getMaster] getWidth] + 4 * $site_width}]
  set best ""
  set best_distance 1e18
  dict for {key free} $room {
    if {$free < $width} {
      continue
    }
    lassign $key bin_x bin_y
    set distance [expr {abs(($bin_x + 0.5) * $bin - $target_x) + abs(($bin_y + 0.5) * $bin - $target_y)}]
    if {$distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1128 "snapshot: no room left in the band for $name"
  }
  dict incr room $best [expr {-$width}]
  lassign $best bin_x bin_y
  set x [expr {min($bin_x * $bin + $bin / 2, $band_x_high - [[$inst getMaster] getWidth])}]
  set y [expr {min($bin_y * $bin + $bin / 2, [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# revision bits
# The tie cell of the other value goes beside the one that drives the bit.
foreach inst $patch_cells {
  if {![regexp {^(.*u_revision\.g_bit\\\[[0-9]\\\]\.)u_high$} [$inst getName] -> stem]} {
    continue
  }
  set high $inst
  set low [$block findInst ${stem}u_low]
  set used $high
  set unused $low
  if {[llength [[[$low findITerm L] getNet] getITerms]] > 1} {
    set used $low
    set unused $high
  }
  lassign [$used getLocation] x y
  $unused setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
}

# top flops, for the scan enable
set new_names [dict create]
foreach inst [concat $patch_cells $tap_buffers] {
  dict set new_names [$inst getName] 1
}
set top_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend top_flops $inst
  }
}
# scan chains of the top
# Each chain is traced from its scan_in port through buffers and inverters,
# as the scan shift check traces it.
proc scan_stops {net} {
  set stops {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach terminal [$net getBTerms] {
      if {[string match {scan_out*} [$terminal getName]]} {
        lappend stops [list port $terminal]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set links {}
  while 1 {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      utl::error FLW 1115 "snapshot: scan chain $chain forks or ends after [llength $links] flops, at net\
        [$net getName]: [lmap stop $stops {lindex $stop 0}]"
    }
    lassign [lindex $stops 0] kind stop
    if {$kind eq "port"} {
      break
    }
    lappend links $stop
    set net [[[$stop getInst] findITerm QN] getNet]
    if {[llength $links] > 5000} {
      utl::error FLW 1116 "snapshot: scan chain $chain does not end"
    }
  }
  lappend chains $links
}

# the cut
# The new flops go in front of the scan input of the top flop nearest to
# their centre, in the nearest chain that stays within the limit.
set sum_x 0
set sum_y 0
foreach flop $flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $flops]}]
set centre_y [expr {$sum_y / [llength $flops]}]
set best ""
set best_distance 1e18
set chain 0
foreach links $chains {
  if {[llength $links] + [llength $flops] <= $::env(SCAN_CHAIN_LIMIT)} {
    set position 0
    foreach link $links {
      lassign [[$link getInst] getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best_distance} {
        set best [list $chain $position $link]
        set best_distance $distance
      }
      incr position
    }
  }
  incr chain
}
if {$best eq ""} {
  utl::error FLW 1117 "snapshot: no chain takes [llength $flops] more flops within $::env(SCAN_CHAIN_LIMIT)"
}
lassign $best chain position successor
set links [lindex $chains $chain]
set predecessor [expr {$position ? [[[lindex $links [expr {$position - 1}]] getInst] getName] : "scan_in\[$chain\]"}]

# Nearest neighbour order from the cut's scan input net. SDFH has only QN, so
# each new flop inverts the shift data, as every flop of the chain does.
set shift_net [$successor getNet]
set driver [net_driver $shift_net]
if {$driver ne ""} {
  lassign [[$driver getInst] getLocation] x y
} else {
  lassign [[$successor getInst] getLocation] x y
}
set left $flops
set order {}
while {[llength $left]} {
  set best_index 0
  set best_distance 1e18
  set i 0
  foreach flop $left {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $best_distance} {
      set best_index $i
      set best_distance $distance
    }
    incr i
  }
  set flop [lindex $left $best_index]
  set left [lreplace $left $best_index $best_index]
  lappend order $flop
  lassign [$flop getLocation] x y
}
dict set joined [$shift_net getName] 1
foreach flop $order {
  [$flop findITerm SI] connect $shift_net
  set shift_net [[$flop findITerm QN] getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $shift_net
  }
}
$successor disconnect
$successor connect $shift_net
set report [open $::env(REPORTS_DIR)/snapshot_scan.txt w]
puts $report "chain $chain: [llength $links] + [llength $order] flops, cut between $predecessor and [pin_name $successor]"
foreach flop $order {
  puts $report "  [$flop getName]"
}
close $report
utl::info FLW 1118 "snapshot: [llength $order] flops stitched into scan chain $chain ([llength $links] flops before,\
  [expr {[llength $links] + [llength $order]}] after), between $predecessor and [pin_name $successor]"

# clock and scan enable
# The new flops go in groups of twelve along their scan order. Each group has
# a clock buffer of its own, a copy of the nearest ungated leaf's buffer on
# that buffer's input net, and a scan-enable buffer on the enable net of the
# nearest top flop. So every clock and enable net of the start layout takes
# one new load at most, where whole groups on existing leaves left eight
# clock pins over the 60 ps slew limit at the typical corner.
set leaf_drivers {}
dict for {name ungated} [ungated_leaves $block] {
  if {$ungated} {
    lappend leaf_drivers [[net_driver [$block findNet $name]] getInst]
  }
}
utl::info FLW 1119 "snapshot: [llength $leaf_drivers] ungated clock leaves"
set enable_master [$db findMaster BUFx2_ASAP7_75t_R]
set group 0
for {set first 0} {$first < [llength $order]} {incr first 12} {
  set members [lrange $order $first [expr {$first + 11}]]
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]

  set leaf_driver ""
  set best_distance 1e18
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $best_distance} {
      set leaf_driver $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "snapshot_clock_buffer_$group"]
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
      [$buffer findITerm [[$iterm getMTerm] getName]] connect $parent
    } elseif {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  set leaf [odb::dbNet_create $block "snapshot_clock_leaf_$group"]
  $leaf setSigType CLOCK
  [$buffer findITerm $output] connect $leaf
  foreach flop $members {
    [$flop findITerm CLK] connect $leaf
  }
  dict set joined [$parent getName] 1

  set nearest ""
  set best_distance 1e18
  foreach other $top_flops {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$distance < $best_distance} {
      set nearest $other
      set best_distance $distance
    }
  }
  set enable [[$nearest findITerm SE] getNet]
  set enable_buffer [odb::dbInst_create $block $enable_master "snapshot_scan_enable_buffer_$group"]
  set enable_net [odb::dbNet_create $block "snapshot_scan_enable_$group"]
  [$enable_buffer findITerm A] connect $enable
  [$enable_buffer findITerm Y] connect $enable_net
  foreach flop $members {
    [$flop findITerm SE] connect $enable_net
  }
  dict set joined [$enable getName] 1

  foreach inst [list $buffer $enable_buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend tap_buffers $inst
    dict set new_names [$inst getName] 1
  }
  utl::info FLW 1121 "snapshot: group $group of [llength $members] flops on [$buffer getName] from [$parent getName],\
    scan enable from [$enable getName]"
  incr group
}

source $::env(PROJECT_ROOT)/eco/snapshot/eco_spares.tcl

# legalization and routing
# Only the new cells move, and only new nets and nets whose pins changed
# lose their wires, as in eco.tcl.
set fill [take_out_fill $block]
lassign [legalize_new_cells $block $new_names $fill SNAPSHOT_FILL_LAYOUT_] moved moved_most fill_removed fill_added
utl::info FLW 1122 [format "snapshot: %d start cells moved in legalization (at most %.3f um), %d fill cells removed\
  beside new cells, %d added in the gaps left" $moved $moved_most $fill_removed $fill_added]

# Spares are dont_touch from here on, so that no repair sizes or removes
# them. global_connect skips such cells, so this follows the supplies.
foreach inst [concat $spare_cells $spare_clock_buffers] {
  $inst setDoNotTouch 1
}

set touched [dict create]
foreach inst [concat $patch_cells $tap_buffers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach pair $redriven {
  set net [[lindex $pair 0] getNet]
  dict set touched [$net getName] $net
}
set markers [route_touched $block [dict values $touched] 6_snapshot_placed.odb 6_snapshot_route.odb snapshot]

# result of the layout session
set stream [open $results/6_snapshot_cone.tcl w]
puts $stream [list set snapshot_cells [lmap inst [concat $patch_cells $tap_buffers] {$inst getName}]]
puts $stream [list set snapshot_flops [lmap inst $flops {$inst getName}]]
puts $stream [list set snapshot_redriven [lmap pair $redriven {pin_name [lindex $pair 0]}]]
puts $stream [list set snapshot_successor [pin_name $successor]]
puts $stream [list set snapshot_joined [dict keys $joined]]
puts $stream [list set spare_cells [lmap inst $spare_cells {$inst getName}]]
puts $stream [list set spare_clock_buffers [lmap inst $spare_clock_buffers {$inst getName}]]
puts $stream [list set spare_flops [lmap inst $spare_flops {$inst getName}]]
puts $stream [list set spare_successors $spare_successors]
puts $stream [list set snapshot_layout_figures [list $moved $moved_most $fill_removed $fill_added [dict size $touched] $markers]]
close $stream
if {$markers > 0} {
  utl::error FLW 1126 "snapshot: $markers DRC markers left after routing, see eco_route_drc_snapshot.rpt"
}
utl::info FLW 1127 [format "snapshot layout: %d cells added, %d start cells moved, %d nets routed, %d markers, %.1f min" \
  [expr {[llength $patch_cells] + [llength $tap_buffers]}] $moved [dict size $touched] $markers \
  [expr {([clock seconds] - $stage_start) / 60.0}]]
