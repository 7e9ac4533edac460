# Clock arrivals across both levels: partition clock pins, port registers and the links between levels

# limits
# Registers on the top's port paths stay within 5% of the period or 30 ps of
# the mean arrival, whichever is wider, as at each level. Each partition's
# budgets count from its own registers' mean arrival, so that mean must lie
# within the same window of the flat mean.
set port_skew_percent 5.0
set port_skew_floor 30.0

# clock arrival in ps, midway between the early and the late one
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# count, mean, least and greatest of a list of arrivals
proc spread {times} {
  if {![llength $times]} {
    return {0 - - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# registers that launch into the given pins or capture from them, with their arrivals
proc launching {pins} {
  global arrival_at
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $arrival_at $name]} {
      dict set found $name [dict get $arrival_at $name]
    }
  }
  return $found
}
proc capturing {pins} {
  global arrival_at clock_pin_of
  set found {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    set instance [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $clock_pin_of $instance]} {
      set name [dict get $clock_pin_of $instance]
      dict set found $name [dict get $arrival_at $name]
    }
  }
  return $found
}

if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]
  set period [get_property [get_clocks clk] period]
  set port_skew_limit [expr {max($port_skew_percent / 100.0 * $period, $port_skew_floor)}]
  puts [format "clock levels: top %s, corner %s, clk period %.1f ps, port skew limit %.1f ps" $top_level $corner $period \
    $port_skew_limit]

  # arrival at every register and register file clock pin
  set clock_pin_of {}
  set arrival_at {}
  foreach pin [all_registers -clock_pins] {
    set instance [get_cells -of_objects $pin]
    dict set clock_pin_of [get_full_name $instance] [get_full_name $pin]
    dict set arrival_at [get_full_name $pin] [arrival $pin]
  }

  # mean arrival of each level
  set mean [mean_clock_arrival clk]
  puts [format "mean arrival over all registers (port budgets): %.1f ps" $mean]
  puts [format "%-8s %8s %8s %8s %8s" level registers mean min max]
  set by_level {}
  dict for {name time} $arrival_at {
    set level top
    regexp {^(u_sc[0-9]+)/} $name -> level
    dict lappend by_level $level $time
  }
  foreach level [lsort [dict keys $by_level]] {
    puts [format "%-8s %8d %8.1f %8.1f %8.1f" $level {*}[spread [dict get $by_level $level]]]
  }

  # insertion delay to the partitions' clk pins
  # STA gives no arrival at a hierarchical pin, so it is read at the cells that
  # the pin feeds inside each copy. Their wire is the same in every copy.
  set misses 0
  set entries {}
  foreach partition $partitions {
    set loads [get_pins -of_objects [get_nets $partition/clk] -filter "direction == input"]
    lassign [spread [lmap pin $loads {arrival $pin}]] count time
    dict set entries $partition $time
    set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
    set registers [lindex [spread [dict get $by_level $partition]] 1]
    set off [expr {$registers - $mean}]
    puts [format "clk pin of %s: %.1f ps with a slew of %.1f ps, its registers at %.1f ps on average, %.1f ps from the mean (limit %.1f)" \
      $partition $time $slew $registers $off $port_skew_limit]
    if {abs($off) > $port_skew_limit} {
      incr misses
    }
  }
  lassign [spread [dict values $entries]] count average earliest latest
  puts [format "partition clk pins: spread %.1f ps" [expr {$latest - $earliest}]]

  # registers on the top's port paths
  puts [format "%-6s %9s %8s %8s %8s %12s %6s" ports registers mean min max "worst off" over]
  set groups {cfg {cfg_*}}
  foreach lane {0 1 2 3} {
    dict set groups eq$lane "eq${lane}_*"
    dict set groups dm$lane "dm${lane}_*"
  }
  set worst_off 0.0
  foreach group [lsort [dict keys $groups]] {
    set ports [get_ports [dict get $groups $group]]
    set times [dict values [dict merge [launching $ports] [capturing $ports]]]
    if {![llength $times]} {
      error "no register on the paths of the $group ports"
    }
    set off [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
    set over [llength [lmap time $times {if {abs($time - $mean) <= $port_skew_limit} continue; set time}]]
    set worst_off [expr {max($worst_off, $off)}]
    incr misses $over
    puts [format "%-6s %9d %8.1f %8.1f %8.1f %12.1f %6d" $group {*}[spread $times] $off $over]
  }
  puts [format "port registers: worst %.1f ps from the mean (limit %.1f)" $worst_off $port_skew_limit]

  # links between the levels
  # The flat slack already judges these paths, so the arrivals on either side
  # are reported without a limit.
  puts [format "%-9s %-16s %6s %8s %8s %8s %6s %8s %8s %8s %10s" partition port launch mean min max capture mean min max difference]
  foreach partition $partitions {
    set buses {}
    foreach pin [get_pins $partition/*] {
      set name [regsub {\[[0-9]+\]$} [string range [get_full_name $pin] [string length $partition/] end] {}]
      if {$name ne "clk" && ![string match scan_* $name]} {
        dict lappend buses $name $pin
      }
    }
    foreach name [lsort [dict keys $buses]] {
      set pins [dict get $buses $name]
      lassign [spread [dict values [launching $pins]]] launch launch_mean launch_min launch_max
      lassign [spread [dict values [capturing $pins]]] capture capture_mean capture_min capture_max
      set difference -
      if {$launch && $capture} {
        set difference [format %.1f [expr {$capture_mean - $launch_mean}]]
      }
      puts [format "%-9s %-16s %6d %8s %8s %8s %6d %8s %8s %8s %10s" $partition $name \
        $launch {*}[lmap time [list $launch_mean $launch_min $launch_max] {expr {$time eq "-" ? "-" : [format %.1f $time]}}] \
        $capture {*}[lmap time [list $capture_mean $capture_min $capture_max] {expr {$time eq "-" ? "-" : [format %.1f $time]}}] \
        $difference]
    }
  }
} message]} {
  puts "clock levels: could not run: $message"
  exit 2
}

if {$misses} {
  puts "clock levels: FAIL ($top_level, $corner, $misses misses)"
  exit 1
}
puts "clock levels: PASS ($top_level, $corner)"
