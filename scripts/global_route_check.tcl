# Global route of a placed stage, for congestion before the clock tree

# Run through the flow's environment, for example
#   make run-sarnen_cpr SCRIPT=scripts/global_route_check.tcl ARGS='CORNERS=slow ROUTE_STAGE=3_place'
# The level's PRE_GLOBAL_ROUTE_TCL is read as in the flow, and ROUTE_ADJUSTMENT
# replaces every layer's capacity reduction on M2 to M7.
# The database is not written back. Overflow and the congestion report go to
# the level's reports folder.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ROUTE_STAGE)
load_design $stage.odb $stage.sdc
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
if {[info exists ::env(ROUTE_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
}

set report $::env(REPORTS_DIR)/congestion_$stage[expr {[info exists ::env(ROUTE_ADJUSTMENT)] ? "_$::env(ROUTE_ADJUSTMENT)" : ""}].rpt
global_route -congestion_report_file $report -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
