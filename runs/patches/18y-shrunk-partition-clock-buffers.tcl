# Trial 18y (runs/16-clean-signoff.rst), not in the flow: one buffer in front of the clk pins of u_sc0 and u_sc3 on the routed shrunk top.
# Run as the skew step is run (RUN_SCRIPT of the shrunk revision's ORFS call), with BAL_CELL=BUFx6f_ASAP7_75t_R, on a copy of the final stage's folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set cell $::env(BAL_CELL)
extract $results/6_1_fill.odb $results/6_bal_before.spef
proc show {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set first [lindex [all_registers -clock_pins] 0]
  get_property $first arrival_max_rise
  foreach p {u_sc0 u_sc1 u_sc2 u_sc3} {
    set pin [get_pins $p/clk]
    puts [format "%s %s/clk: late %.1f ps early %.1f ps (slow)" $label $p \
      [sta::time_sta_ui [get_property $pin arrival_max_rise]] [sta::time_sta_ui [get_property $pin arrival_min_rise]]]
  }
  puts "$label setup $setup hold $hold"
}
show before
remove_fillers
global_route -start_incremental
set old [dict create]
foreach inst [$block getInsts] { dict set old [$inst getName] 1 }
set touched {}
foreach p {u_sc0 u_sc3} {
  set pin [get_pins $p/clk]
  set net [get_nets -of_objects $pin]
  lappend touched [get_full_name $net]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  # just outside the partition's east or west edge is where the pin lies; the placer legalizes
  insert_buffer -buffer_cell $cell -net $net -load_pins $pin -location [list $x $y] -buffer_name bal_$p -net_name bal_net_$p
}
set new {}
foreach inst [$block getInsts] { if {![dict exists $old [$inst getName]]} { lappend new [$inst getName] } }
puts "new cells: $new"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental -resistance_aware
foreach name [concat $touched [lmap c $new {[[[$block findInst $c] findITerm Y] getNet] getName}]] {
  set n [$block findNet $name]
  if {$n ne "NULL"} { destroy_wire $n }
}
set markers [route $block bal]
puts "markers $markers"
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $results/6_bal.odb
extract $results/6_bal.odb $results/6_bal_after.spef
show after
file copy -force $results/6_bal.odb $results/6_1_fill.odb
