# Register files onto the register tree, then the common repair

# Each register file's clock pins join the leaf net of the register that
# drives its write address bit 0, reached back through buffers.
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
  [$inst findITerm $pin] connect $leaf
  utl::info FLW 953 "$name/$pin on [$leaf getName] ([$source getName])"
}

# leaves and partitions balanced before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/sarnen_cpr_clock_balance.tcl

source $::env(FLOW_SCRIPTS)/post_cts.tcl
