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
# east margins, and dm1_ready 150 um up the spine (run 12a). The port's budget
# leaves about 107 ps from the pin to out_ready, which one strong driver on
# the whole wire meets best: BUFx12f left dm1_ready 1.7 ps short, and a
# chain of BUFx12f repeaters every 70 um took 159 ps at placement. Each such
# port gets a BUFx24 at its pin, kept from repair, which drives the
# partition's pin itself; the placer's buffer in the channel took 59 ps.
set partition_box [[$block findInst u_sc0] getBBox]
set channel_bottom [$partition_box yMax]
set margin_y [expr {[$partition_box yMin] / 2}]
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

    # channel buffer out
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
      set iterm $buffer_load
    }

    # driver at the pin
    # Supplies come first, since global_connect skips cells that are marked
    # do not touch (ODB-0383). Only the driver is kept: a free net into a
    # load marked do not touch stops repair after global route (RSZ-3006).
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $margin_y]] \
      -buffer_name crossing_driver -net_name crossing_net
    global_connect
    [[driver_of [$iterm getNet]] getInst] setDoNotTouch 1
    utl::info FLW 957 "[$bterm getName]: a buffer at the pin drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    break
  }
}
detailed_placement

# leaves and partitions balanced before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/sarnen_cpr_clock_balance.tcl

source $::env(FLOW_SCRIPTS)/post_cts.tcl
