# Setup timing of a placed stage at the slow corner, worst paths by unit

# Run through the flow's own environment with CORNERS=slow, for example
#   make run-cpr_subcarrier SCRIPT=scripts/placed_timing.tcl \
#     ARGS='CORNERS=slow TIMING_STAGE=3_place'
# A substep without its own SDC names one in TIMING_SDC (2_floorplan.sdc).
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
set constraints [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "$stage.sdc"}]
load_design $stage.odb $constraints
estimate_parasitics -placement

# unit of a pin: the first level of the hierarchy, or top for the level's own
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^\\?([A-Za-z0-9_]+)[./]} $name -> unit] && [string match u_* $unit]} {
    return $unit
  }
  return top
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# endpoints within 100 ps of failing, by unit of start and end
set margin 100
set path_ends [find_timing_paths -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set failing 0
foreach path_end $path_ends {
  incr failing [expr {[get_property $path_end slack] < 0}]
}
puts "endpoints under $margin ps: [llength $path_ends], failing: $failing"

set worst {}
set count {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
puts [format "%-60s %10s %10s" "start unit -> end unit" "worst ps" "under $margin"]
foreach key [lsort -command {apply {{a b} {
  upvar worst worst
  expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
  puts [format "%-60s %10.1f %10d" $key [dict get $worst $key] [dict get $count $key]]
}

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
