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

# leaves and partitions balanced before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/sarnen_cpr_clock_balance.tcl

source $::env(FLOW_SCRIPTS)/post_cts.tcl
