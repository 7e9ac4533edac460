# Detailed route of the snapshot ECO in an OpenROAD session of its own
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SNAPSHOT_ROUTE_IN) 6_1_fill.sdc
set block [ord::get_db_block]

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
