# Detailed route of the snapshot ECO in an OpenROAD session of its own
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SNAPSHOT_ROUTE_IN) 6_1_fill.sdc
set block [ord::get_db_block]

# On a later call the nets that the last route's markers name lose their
# wires first (SNAPSHOT_ROUTE_RETAKE, that route's report), and so does every
# signal net whose guides come within 1 um of a marker, to give the router
# room: in run 24 the repair's route held one spacing marker against a
# partition's edge in the spine, also with only the marker's net taken up.
if {[env_var_exists_and_non_empty SNAPSHOT_ROUTE_RETAKE]} {
  source $::env(FLOW_SCRIPTS)/eco_procs.tcl
  set report $::env(SNAPSHOT_ROUTE_RETAKE)
  set names [marker_nets $report]
  if {[file exists $report]} {
    set stream [open $report]
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $stream]]
    close $stream
    set halo [ord::microns_to_dbu 1.0]
    foreach {match x1 y1 x2 y2} $boxes {
      set x1 [expr {[ord::microns_to_dbu $x1] - $halo}]
      set y1 [expr {[ord::microns_to_dbu $y1] - $halo}]
      set x2 [expr {[ord::microns_to_dbu $x2] + $halo}]
      set y2 [expr {[ord::microns_to_dbu $y2] + $halo}]
      foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
          continue
        }
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
            lappend names [$net getName]
            break
          }
        }
      }
    }
  }
  set retaken 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr retaken [destroy_wire $net]
    }
  }
  utl::info FLW 1142 "snapshot: $retaken nets named by the last route's markers or near them routed again"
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
