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
# dm1_ready and dm2_ready enter on the south edge, and the placer puts their
# input buffers in the channel beside the north partitions' pins. The chip's
# driver then drives the 118 um across the south partition, and the repair
# buffer that replaced it left 398 ps of slew at u_sc2/out_ready, which missed
# setup by 9.6 ps at sign-off and by 132.9 ps flat (run 09). Each such port
# gets a buffer at the pin that drives the crossing to the channel's buffer.
# Repeaters along the way were slower, and a BUFx24 that drove the
# partition's pin without the channel's buffer stopped global route after
# repair (GRT-0232, run 12c). Both are recorded in runs/12.
set height [ord::dbu_to_microns [[[$block findInst u_sc0] getMaster] getHeight]]
set channel_bottom [ord::microns_to_dbu [expr {$::env(SOUTH_MARGIN) + $height}]]
set margin_y [expr {$::env(SOUTH_MARGIN) / 2}]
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
    set load [$iterm getInst]
    if {[lindex [$iterm getAvgXY] 2] < $channel_bottom} {
      continue
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $port_x] $margin_y] -buffer_name crossing_driver -net_name crossing_net
    # Only the buffer at the pin is kept from repair, which may still buffer
    # the crossing along the spine. With the channel's buffer kept too, repair
    # after global route stopped on the crossing (RSZ-3006), and with the net
    # kept it was left unbuffered: 433 ps of slew and -126 ps at u_sc2/out_ready.
    # Supplies come first, since global_connect skips cells that are marked do
    # not touch (ODB-0383).
    global_connect
    [[driver_of [$iterm getNet]] getInst] setDoNotTouch 1
    utl::info FLW 957 "[$bterm getName]: a buffer at the pin drives the crossing to [$load getName] in the channel"
    break
  }
}
detailed_placement

# leaves and partitions balanced before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/sarnen_cpr_clock_balance.tcl

source $::env(FLOW_SCRIPTS)/post_cts.tcl
