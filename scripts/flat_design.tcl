# Both levels linked flat in sta for one mode and corner, with every partition as logic

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set flow $::env(FLAT_FLOW)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

proc require {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

# Liberty of one corner
# Loading several corners in one session mixes their delays, so each session
# reads the standard cells and the register file of its own corner only. The
# partition's own Liberty views are never read: it links as its netlist. Every
# file of the kit has timing groups on output pins (1212), which are silenced.
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty [require $library]
}

# netlists
# The shrunk revision of the top keeps the design sarnen_cpr in its own folder.
set top_level sarnen_cpr
if {[info exists ::env(FLAT_TOP_LEVEL)]} {
  set top_level $::env(FLAT_TOP_LEVEL)
}
set top_results $flow/$top_level/results/asap7/sarnen_cpr/base
set partition_results $flow/cpr_subcarrier/results/asap7/cpr_subcarrier/base
read_verilog [require $partition_results/6_final.v]
read_verilog [require $top_results/6_final.v]
link_design sarnen_cpr

# parasitics
# The partition's SPEF is read once for each copy, under that copy's path. A
# copy left out shows as unannotated nets below.
set partitions [lmap cell [get_cells -filter "ref_name == cpr_subcarrier" *] {get_full_name $cell}]
if {![llength $partitions]} {
  error "no instance of cpr_subcarrier in sarnen_cpr"
}
set annotated_copies $partitions
if {[info exists ::env(FLAT_SPEF_INSTANCES)]} {
  set annotated_copies $::env(FLAT_SPEF_INSTANCES)
}
read_spef [require $top_results/6_final.spef]
foreach partition $annotated_copies {
  read_spef -path $partition [require $partition_results/6_final.spef]
}

# annotation
# Tie cells and the clock tree's dummy loads drive no load, and the report
# lists them too. Only a driver whose net reaches a load counts as a miss.
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set channel [open $reports/annotation.txt]
set lines [split [read $channel] \n]
close $channel
set unannotated {}
foreach line $lines {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} {
    lappend unannotated $name
  }
}
puts "unannotated loaded nets: [llength $unannotated]"
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets have no or partial parasitics, driven by [lrange $unannotated 0 4] and others"
}

# constraints
# The SDC measures the mean clock arrival for its port budgets once the tree is
# built, and holds scan_en by case analysis when SIGNOFF_MODE is set.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [require $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]
