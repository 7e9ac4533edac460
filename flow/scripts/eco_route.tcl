# One detailed route of the ECO in an OpenROAD session of its own
#
# eco.tcl runs this in a new session once the detailed router has stopped with
# DRT-1231 in its own session. In the shrunk top of runs 15 and 16, every
# later detailed_route call in that session ended at the same 971 markers: on
# the nets that the markers named, on every net routed again along the
# incremental guides, and on every net routed again from a fresh global route
# (run 17). The same placement, routed from a fresh global route in a new
# session, came to 0 markers. So the router is not called again in a session
# where it has stopped.
#
# Environment, beside the flow's own:
#   ECO_ROUTE_IN     database to route, in RESULTS_DIR
#   ECO_ROUTE_OUT    routed database to write, in RESULTS_DIR
#   ECO_ROUTE_FRESH  1: every signal wire is taken out and the nets are routed
#                    from a fresh global route
#   ECO_ROUTE_DRC    the router's marker report
# The result, "markers N routed R", goes to ECO_ROUTE_OUT.markers. Exit status 3
# means that the router stopped on pins without access: their nets' wires are
# taken out, the database is written back to ECO_ROUTE_IN, and the caller
# runs this again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_IN) 6_1_fill.sdc
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/eco_procs.tcl

remove_fillers
if {[env_var_equals ECO_ROUTE_FRESH 1]} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      incr destroyed [destroy_wire $net]
    }
  }
  set resistance_aware {}
  if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    set resistance_aware -resistance_aware
  }
  set global_route_arguments {-congestion_iterations 30 -verbose}
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    set global_route_arguments $::env(GLOBAL_ROUTE_ARGS)
  }
  source $::env(FASTROUTE_TCL)
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  set_propagated_clock [all_clocks]
  utl::info FLW 990 "eco_route: $destroyed signal wires taken out, global route from the start"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fresh.rpt {*}$global_route_arguments \
    {*}$resistance_aware
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(ECO_ROUTE_DRC) -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$pins eq ""} {
    error $message
  }
  set nets 0
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr nets [destroy_wire [$iterm getNet]]
    }
  }
  utl::info FLW 991 "eco_route: the router stopped on pins without access, $nets nets taken out, to be routed again"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_IN)
  exit 3
}
set markers [drt::detailed_route_num_drvs]
set routed [design_is_routed]
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)
set stream [open $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT).markers w]
puts $stream "markers $markers routed $routed"
close $stream
puts "eco_route: markers $markers routed $routed"
