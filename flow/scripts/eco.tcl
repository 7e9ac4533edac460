# ECO on the routed database with extracted parasitics

# Timing repair after global route works on estimated wires. On the routed
# top, broadcast nets of the gain's Booth digits and the combiner's last stage
# came out slower than estimated (run 08a), so this stage repairs slew, setup
# and hold once more on extracted parasitics, moves only new and resized
# cells, and routes the signal nets again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The flow's stages set the cells that repair may not use, and this one must
# too: without it the repair put HB1xp67 delay cells on long nets and the
# clock gates' enables missed by 472 ps (run 08d).
set_dont_use $::env(DONT_USE_CELLS)

proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_state {label} {
  puts "=== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

extract_and_read 6_eco_before
report_state "before the ECO"

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# Routing every net again moves the slack by a few tens of ps (run 08c:
# -12 ps setup and -3 ps hold at sign-off after a clean repair), so the
# repair keeps 25 ps of margin each way and 20% on slew and capacitance.
remove_fillers
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 25 -verbose

# Only new and resized cells move: the others are locked while the placer
# legalizes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# wires
# Rerouting only the touched nets left the detailed router with close to a
# million markers around the kept wires (run 08b). Every signal wire is
# therefore taken out, and the nets are routed again along the global
# route's guides, which the incremental global route has brought up to date.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 981 "ECO: $destroyed signal wires taken out"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
if {![design_is_routed]} {
  utl::error FLW 982 "ECO left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before extraction, which drops the router's
# patches: written after it, the top showed 16,864 M2 minimum-area markers
# (run 08c).
file rename -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_before_eco.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

extract_and_read 6_eco_after
report_state "after the ECO"
