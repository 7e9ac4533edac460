# Detailed route of the snapshot ECO in an OpenROAD session of its own
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SNAPSHOT_ROUTE_IN) 6_1_fill.sdc
set block [ord::get_db_block]

# On a second call the nets that the last route's markers name lose their
# wires first (SNAPSHOT_ROUTE_RETAKE, that route's report).
if {[env_var_exists_and_non_empty SNAPSHOT_ROUTE_RETAKE]} {
  source $::env(FLOW_SCRIPTS)/eco_procs.tcl
  set retaken 0
  foreach name [marker_nets $::env(SNAPSHOT_ROUTE_RETAKE)] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr retaken [destroy_wire $net]
    }
  }
  utl::info FLW 1142 "snapshot: $retaken nets named by the last route's markers routed again"
}

detailed_route -output_drc $::env(SNAPSHOT_ROUTE_DRC) -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
set markers [drt::detailed_route_num_drvs]
set routed [design_is_routed]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(SNAPSHOT_ROUTE_OUT)

set stream [open $::env(RESULTS_DIR)/$::env(SNAPSHOT_ROUTE_OUT).markers w]
puts $stream "markers $markers routed $routed"
close $stream
