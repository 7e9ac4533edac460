# Detailed route of the metal fix's new branches on their M2 to M4 guides, every other wire held
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_metal_fix_hold.odb 6_metal_fix_start.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/metal_fix_route_drc.rpt -output_maze $::env(RESULTS_DIR)/metal_fix_maze.log -verbose 1
set markers [drt::detailed_route_num_drvs]
orfs_write_db $::env(RESULTS_DIR)/6_metal_fix_routed.odb

# A marker between a branch and the kept wire of the net it joins lies at
# the port's gap, which the kept segment fills again when the branch joins
# its net; every other marker stops the stage.
set targets [dict create]
foreach port [[ord::get_db_block] getBTerms] {
  if {[regexp {^(metal_fix\.branch_[0-9]+):(.*)$} [$port getName] -> branch target]} {
    dict set targets $branch $target
  }
}
set joining 0
set stream [open $::env(REPORTS_DIR)/metal_fix_route_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {srcs:} $line]} {
    continue
  }
  set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
  if {[llength $nets] == 2} {
    lassign $nets first second
    if {([dict exists $targets $first] && [dict get $targets $first] eq $second) ||
        ([dict exists $targets $second] && [dict get $targets $second] eq $first)} {
      incr joining
    }
  }
}
close $stream
set stream [open $::env(RESULTS_DIR)/6_metal_fix_routed.markers w]
puts $stream "markers $markers at branch joints $joining"
close $stream
if {$markers > $joining} {
  utl::error FLW 1220 "metal fix: [expr {$markers - $joining}] DRC markers left after routing besides $joining at\
    branch joints, see metal_fix_route_drc.rpt"
}
utl::info FLW 1221 "metal fix: $markers markers after routing, all at branch joints"

