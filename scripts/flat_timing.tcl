# Setup and hold of the top and its four partitions, timed flat in one mode and corner

# level of a pin: the partition copy that holds it, or top
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_sc[0-9]+)/} $name -> partition]} {
    return $partition
  }
  return top
}

if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]
  puts "flat timing: top $top_level, mode $mode, corner $corner, partitions $partitions"

  # slack
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  set hold_failing [sta::endpoint_violation_count min]
  puts [format "setup: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $setup_wns $setup_tns $setup_failing]
  puts [format "hold:  WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $hold_wns $hold_tns $hold_failing]

  # worst paths and the levels that they join
  set margin 50
  foreach side {max min} check {setup hold} {
    set path_ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
      error "no $check path found"
    }
    puts "worst $check paths:"
    foreach path_end [lrange $path_ends 0 2] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      puts [format "  %8.1f ps  %-6s -> %-6s  %s -> %s" [get_property $path_end slack] \
        [level_of $start] [level_of $end] [get_full_name $start] [get_full_name $end]]
    }
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 1 > $reports/$check.rpt

    # worst slack between each pair of levels, over endpoints near failing
    set worst {}
    set count {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
      set key "[level_of [get_property $path_end startpoint]] -> [level_of [get_property $path_end endpoint]]"
      set slack [get_property $path_end slack]
      dict incr count $key
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    puts [format "  %-18s %10s %14s" "$check by levels" "worst ps" "under $margin ps"]
    foreach key [lsort [dict keys $worst]] {
      puts [format "  %-18s %10.1f %14d" $key [dict get $worst $key] [dict get $count $key]]
    }
  }

  # endpoints that no clock or constraint reaches
  if {![check_setup -verbose -no_clock -unconstrained_endpoints > $reports/check_setup.rpt]} {
    error "unclocked registers or unconstrained endpoints, listed in $reports/check_setup.rpt"
  }
} message]} {
  puts "flat timing: could not run: $message"
  exit 2
}

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat timing: FAIL ($top_level, $mode, $corner)"
  exit 1
}
puts "flat timing: PASS ($top_level, $mode, $corner)"
