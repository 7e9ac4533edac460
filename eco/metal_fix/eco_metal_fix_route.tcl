# Detailed route of the metal fix's new branches on their M2 to M4 guides, every other wire held
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_metal_fix_hold.odb 6_metal_fix_start.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/metal_fix_route_drc.rpt -output_maze $::env(RESULTS_DIR)/metal_fix_maze.log -verbose 1
set markers [drt::detailed_route_num_drvs]
orfs_write_db $::env(RESULTS_DIR)/6_metal_fix_routed.odb
set stream [open $::env(RESULTS_DIR)/6_metal_fix_routed.markers w]
puts $stream "markers $markers"
close $stream
if {$markers > 0} {
  utl::error FLW 1220 "metal fix: $markers DRC markers left after routing, see metal_fix_route_drc.rpt"
}
