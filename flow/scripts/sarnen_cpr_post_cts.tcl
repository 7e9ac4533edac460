# Register files onto the register tree, then the common repair

# Each register file's clock pins are driven from the level of the tree that
# drives the leaf of the register behind its write address bit 0, reached back
# through buffers. Hung on that leaf net itself, the two pins' 50 fF made the
# lane 3 leaf 218 ps slow, and every other leaf was then raised to it
# (run 08e). A copy of the leaf buffer beside the register file drives them.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach entry $::register_file_clocks {
  lassign $entry name pin
  set inst [$block findInst $name]
  set net [[$inst findITerm {waddr_in[0]}] getNet]
  set leaf ""
  for {set step 0} {$step < 12 && $leaf eq ""} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      set leaf [[$source findITerm CLK] getNet]
      break
    }
    set net ""
    foreach input [$source getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
    if {$net eq ""} {
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 952 "no write register found for $name/$pin"
  }

  set copy_name register_file_clock_[string map {. _} $name]
  set copy [$block findInst $copy_name]
  if {$copy eq "NULL"} {
    set leaf_buffer [[driver_of $leaf] getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      utl::error FLW 954 "leaf [$leaf getName] of $name is not driven by a buffer"
    }
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    lassign [[$inst findITerm $pin] getAvgXY] - x y
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth]}] $y
    $copy setPlacementStatus PLACED
  }
  set copy_net [[$copy findITerm Y] getNet]
  [$inst findITerm $pin] connect $copy_net
  utl::info FLW 953 "$name/$pin on [$copy_net getName], beside [$leaf getName] ([$source getName])"
}
detailed_placement

# south inputs to the north partitions
# dm1_ready and dm2_ready enter on the south edge and feed the north
# partitions' out_ready pins in the channel. No wire crosses a partition, so
# the router takes them round one: dm2_ready ran 240 um along the south and
# east margins (run 09c), and dm1_ready 150 um up the spine, with no cell on
# the way. Sign-off read -1.7 ps on dm1_ready, and flat timing, which sees the
# partition's own paths with their derates, -57.7 ps on both.
# Each such port now gets a buffer at its pin and BUFx12f repeaters every
# 70 um along the south margin, up the spine and along the channel to the
# partition's pin, where rows stand, so that the wire follows them. A BUFx6f
# stage took 46 ps at 45 um and 70 ps at 80 um, and with those the tree
# step's estimate read -47 ps into u_sc2/out_ready (run 12c's second try).
set partition_box [[$block findInst u_sc0] getBBox]
set spine_x [expr {([$partition_box xMax] + [[[$block findInst u_sc3] getBBox] xMin]) / 2}]
set channel_bottom [$partition_box yMax]
set channel_y [expr {([$partition_box yMax] + [[[$block findInst u_sc1] getBBox] yMin]) / 2}]
set margin_y [expr {[$partition_box yMin] / 2}]
set repeater_step [ord::microns_to_dbu 70.0]

# points every step along a Manhattan path
proc path_points {corners step} {
  set points {}
  set left $step
  set count [expr {[llength $corners] / 2}]
  for {set i 0} {$i < $count - 1} {incr i} {
    lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at 0
    while {$at + $left <= $length} {
      set at [expr {$at + $left}]
      set fraction [expr {double($at) / $length}]
      lappend points [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
      set left $step
    }
    set left [expr {$left - ($length - $at)}]
  }
  return $points
}

estimate_parasitics -placement
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] - port_x port_y
  set net [$bterm getNet]
  if {$port_y > [ord::microns_to_dbu 1.0] || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - load_x load_y
    if {$load_y < $channel_bottom} {
      continue
    }
    # The placer's input buffer in the channel took 59 ps in front of the
    # partition's pin, so the chain drives the pin itself.
    set buffer [$iterm getInst]
    set buffer_load ""
    if {[string match BUF* [[$buffer getMaster] getName]] && ![$buffer isDoNotTouch]} {
      set buffer_loads [[[$buffer findITerm Y] getNet] getITerms]
      if {[llength $buffer_loads] == 2} {
        set buffer_load [lindex [lmap load $buffer_loads {expr {[$load isInputSignal] ? $load : [continue]}}] 0]
      }
    }
    if {$buffer_load ne "" && [[[$buffer_load getInst] getMaster] isBlock]} {
      set buffer_net [[$buffer findITerm Y] getNet]
      set buffer_name [$buffer getName]
      $buffer_load disconnect
      $buffer_load connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      utl::info FLW 958 "$buffer_name taken out in front of [[$buffer_load getInst] getName]"
      estimate_parasitics -placement
      set iterm $buffer_load
      lassign [$iterm getAvgXY] - load_x load_y
    }
    set load_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $margin_y]] \
      -buffer_name crossing_driver -net_name crossing_net
    set driver [[driver_of [$iterm getNet]] getInst]

    # repeaters from the load back to the port, each driving the one before
    set points [path_points [list $port_x $margin_y $spine_x $margin_y $spine_x $channel_y $load_x $channel_y] \
      $repeater_step]
    set load $load_pin
    set chain [list $driver]
    foreach point [lreverse $points] {
      lassign $point x y
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets -of_objects $load] -load_pins $load \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name crossing_repeater -net_name crossing_net
      set repeater [[driver_of [[sta::sta_to_db_pin $load] getNet]] getInst]
      set load [get_pins [$repeater getName]/A]
      lappend chain $repeater
    }

    # The chain is kept from repair, its cells and the nets between them:
    # left free, repair took every repeater out again after the tree (run
    # 12c's first try). A free net with a load marked do not touch stops
    # repair after global route (RSZ-3006), so the last net, into the
    # channel's buffer, stays free. Supplies come first, since global_connect
    # skips cells that are marked do not touch (ODB-0383).
    global_connect
    set last [expr {[llength $chain] > 1 ? [lindex $chain 1] : $driver}]
    foreach inst $chain {
      $inst setDoNotTouch 1
      if {$inst ne $last} {
        [[$inst findITerm Y] getNet] setDoNotTouch 1
      }
    }
    utl::info FLW 957 [format "%s: a buffer at the pin and %d repeaters to %s" [$bterm getName] [llength $points] \
      [get_full_name $load_pin]]
    break
  }
}
detailed_placement

# leaves and partitions balanced before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/sarnen_cpr_clock_balance.tcl

source $::env(FLOW_SCRIPTS)/post_cts.tcl
