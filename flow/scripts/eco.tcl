# ECO on the routed database with extracted parasitics

# Timing repair after global route works on estimated wires. On the routed
# top, broadcast nets of the gain's Booth digits and the combiner's last stage
# came out slower than estimated (run 08a), so this stage repairs slew, setup
# and hold on extracted parasitics, moves only new and resized cells, routes
# again only the nets that the repair touched, and repeats while that gains.
#
# Where the detailed router has stopped in this session (DRT-1231), it is not
# called here again: the pass is routed in new sessions
# (flow/scripts/eco_route.tcl), and the next pass runs in a new session of
# this script, which takes up from the file 6_eco_resume.tcl. The make recipe
# runs it again while that file stands.
source $::env(SCRIPTS_DIR)/load.tcl
set resume_file $::env(RESULTS_DIR)/6_eco_resume.tcl
set resume_pass 0
if {[file exists $resume_file]} {
  source $resume_file
  load_design 6_eco_pass$resume_best.odb 6_1_fill.sdc
} else {
  load_design 6_1_fill.odb 6_1_fill.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::route_in_new_session 1

# The flow's stages set the cells that repair may not use, and this one must
# too: without it the repair put HB1xp67 delay cells on long nets and the
# clock gates' enables missed by 472 ps (run 08d).
set_dont_use $::env(DONT_USE_CELLS)

# A third pass on run 09b's database crashed inside repair_timing (RSZ-0075,
# then a segmentation fault), after two passes had gained, so the stage stops
# after two.
set max_passes 2

# hold margin of the level, 25 ps unless the Makefile gives another
if {![info exists ::env(ECO_HOLD_MARGIN)]} {
  set ::env(ECO_HOLD_MARGIN) 25
}

# extraction, wires and the router's retries, shared with skew.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl

# Setup is judged with the scan enable held at 0, as sign-off's functional
# mode holds it. The flow leaves it free for the shift paths' hold, and its
# clock-gate and partition enables then set a setup slack that no mode has
# (-116.3 ps in the first trial, against -51.8 ps held).
proc timing_state {} {
  set state [dict create hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports scan_en]
  dict set state setup [sta::worst_slack -max]
  dict set state tns [sta::total_negative_slack -max]
  unset_case_analysis [get_ports scan_en]
  return $state
}

proc clean {state} {
  expr {[dict get $state setup] >= 0 && [dict get $state hold] >= 0 &&
        [dict get $state slew] == 0 && [dict get $state cap] == 0}
}

# A pass gains when it lowers the misses as a whole: the worst setup and hold
# misses in ps, a tenth of the setup TNS, and 10 ps for each slew or
# capacitance violator. Judged figure by figure, a pass that met hold and
# every slew limit and lost 1.4 ps of setup WNS was thrown away (run 09b).
proc misses {state} {
  expr {max(0.0, -[dict get $state setup]) + max(0.0, -[dict get $state hold]) +
        0.1 * max(0.0, -[dict get $state tns]) + 10.0 * ([dict get $state slew] + [dict get $state cap])}
}

proc gains {new old} {
  expr {[misses $new] < [misses $old] - 1.0}
}

proc state_line {label state} {
  format "%s: setup WNS %.1f ps and TNS %.1f ps with scan_en at 0, hold WNS %.1f ps, %d slew and %d capacitance violators" \
    $label [dict get $state setup] [dict get $state tns] [dict get $state hold] \
    [dict get $state slew] [dict get $state cap]
}

# cells with their master, place and nets
proc cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# loads that extraction finds too slow
# repair_design judges a net by its own wire estimate, which passed a
# combiner net from the spine to the band's foot that extraction put at
# 382 ps of slew (run 09). Each signal net with a slew violator gets a buffer
# at the centre of its loads that lie more than 20 um from the driver.
proc split_slow_nets {block} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set nets [dict create]
  foreach {line name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  set reach [ord::microns_to_dbu 20.0]
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set far {}
    foreach load $loads {
      lassign [$load getAvgXY] - x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far $load
      }
    }
    if {![llength $far]} {
      set far $loads
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $far {
      lassign [$load getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
      lappend pins {*}[get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    set count [llength $far]
    if {[llength $pins] != $count} {
      utl::warn FLW 986 "ECO: $name left alone, not every load pin was found"
      continue
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
      -buffer_name eco_split -net_name eco_split_net
    utl::info FLW 985 "ECO: $name split, a buffer in front of $count of its [llength $loads] loads"
  }
}

# clock groups that the routed wires made late
# The clock balance works on placement estimates. On run 09b's routed top a
# repair buffer on a long clock wire made lane 0's input registers 51 ps late
# at SS and 56 ps at FF against the mean, where the port registers may be
# 55.6 ps off. Each group of registers behind a balance buffer whose mean
# lies more than this limit after the mean of all registers, on extracted
# parasitics, loses the balance buffer straight above that buffer (about
# 19 ps at SS each).
set late_clock_limit 35.0

# The mean counts each partition's registers too, at its clk pin plus the
# mean from its view, as flat timing and the chip see them. Against the top's
# own registers alone, the top came out 13.5 ps (SS) and 18.5 ps (FF) after
# the partitions in run 09c, which cost the input paths 23 ps of hold at FF
# in flat timing.
# The partition runs this stage too and has no partitions below it.
set ::has_partitions [expr {[llength [get_cells -quiet u_sc*]] > 0}]
if {$::has_partitions} {
  set stream [open $::env(PARTITION_VIEWS)/cpr_subcarrier_clock_slow.txt]
  set view [read $stream]
  close $stream
  if {![regexp {register_clock_mean_ps ([0-9.]+)} $view -> ::partition_insertion] ||
      ![regexp {registers ([0-9]+)} $view -> ::partition_registers]} {
    utl::error FLW 978 "no register clock mean in the partition's clock view"
  }
}

proc late_clock_buffers {block limit} {
  set groups [dict create]
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    lappend times $time
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [string match clock_balance* [[$driver getInst] getName]]} {
      dict lappend groups [[$driver getInst] getName] $time
    }
  }
  # A partition's clk pin queried first after the parasitics source was set
  # crashed OpenROAD, so the partitions come after the registers.
  foreach pin [get_pins -quiet {u_sc*/clk}] {
    set time [expr {[get_property $pin arrival_max_rise] + $::partition_insertion}]
    lappend times {*}[lrepeat $::partition_registers $time]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set buffers {}
  dict for {name group} $groups {
    set late [expr {[tcl::mathop::+ {*}$group] / [llength $group] - $mean}]
    if {$late <= $limit} {
      continue
    }
    set net [[[$block findInst $name] findITerm A] getNet]
    set driver [net_driver $net]
    if {[llength [$net getITerms]] == 2 && $driver ne "" &&
        [string match clock_balance* [[$driver getInst] getName]]} {
      lappend buffers [[$driver getInst] getName]
      utl::info FLW 987 [format "ECO: %d registers behind %s %.1f ps after the mean %.1f ps, balance buffer above: %s" \
        [llength $group] $name $late $mean [[$driver getInst] getName]]
    } else {
      utl::warn FLW 988 [format "ECO: %d registers behind %s %.1f ps after the mean, no balance buffer above it" \
        [llength $group] $name $late]
    }
  }
  return $buffers
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# start
set stage_start [clock seconds]
if {$resume_pass} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_eco_pass$resume_best.spef
  }
  set best $resume_best
  set first_pass $resume_pass
  set trimmed $resume_trimmed
} else {
  file copy -force $results/6_1_fill.odb $results/6_1_fill_before_eco.odb
  extract $results/6_1_fill.odb $results/6_eco_before.spef
  set best 0
  set first_pass 1
  set trimmed 0
}
est::set_parasitics_src placement
set state [timing_state]
puts [state_line [expr {$resume_pass ? "ECO resumed at pass $resume_pass, pass $best's result" : "ECO start"}] $state]
report_check_types -max_slew -max_capacitance -violators
set best_state $state

# The trim is off. Taking a balance buffer out hands its wire and loads to
# the tree buffer above it: in run 12d that left one BUFx24 in the band with
# 17 loads and six clock pins at 370 to 380 ps of slew (limit 320), which
# repair does not touch on a clock net, and in run 12a the same six trunk pins
# had been put down to the full reroute (runs/13). The late groups are still
# listed, so that the clock levels can be read from the log.
set trim_late_clocks 0
set late_buffers [late_clock_buffers $block $late_clock_limit]
if {!$trim_late_clocks} {
  set late_buffers {}
}
for {set pass $first_pass} {$pass <= $max_passes && (![clean $state] || ($pass == 1 && [llength $late_buffers]))} \
    {incr pass} {
  set pass_start [clock seconds]

  # repair
  # Unchanged nets keep their extracted parasitics, and the nets that the
  # repair changes are estimated from their placement.
  remove_fillers
  set before [cells $block]
  # at most two buffers out of a late group, in two rounds
  # They come out ahead of the incremental global route, which stopped on
  # the merged nets (GRT-0703) when they came out inside it.
  if {$pass == 1} {
    for {set round 0} {$round < 2 && [llength $late_buffers]} {incr round} {
      utl::info FLW 950 "ECO: balance buffers taken out: $late_buffers"
      remove_buffers {*}$late_buffers
      foreach name $late_buffers {
        if {[$block findInst $name] ne "NULL"} {
          utl::error FLW 989 "ECO: $name was not removed"
        }
        incr trimmed
      }
      set late_buffers [late_clock_buffers $block $late_clock_limit]
    }
  }
  source $::env(FASTROUTE_TCL)
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental
  split_slow_nets $block
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 25 -repair_tns 100
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # Only new and resized cells move: the others are locked while the placer
  # legalizes.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # touched nets
  set after [cells $block]
  set added 0
  set resized 0
  set removed 0
  set touched [dict create]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $cell} {
      if {[lindex [dict get $before $name] 0] ne [lindex $cell 0]} {
        incr resized
      }
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set touched $net 1
      }
    } else {
      continue
    }
    foreach {pin net} [lindex $cell 3] {
      dict set touched $net 1
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      incr removed
      foreach {pin net} [lindex $cell 3] {
        dict set touched $net 1
      }
    }
  }

  # wires
  # The incremental global route takes out the wires of the nets whose pins
  # changed and routes the new ones. Every other net keeps its wires, which
  # the detailed router treats as fixed in its first passes. Where the level
  # was routed resistance-aware, the new routes are too: routed plainly, the
  # 6,687 nets of run 15's first pass went to the low layers and took setup
  # from -55.1 to -117.6 ps.
  set resistance_aware {}
  if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    set resistance_aware -resistance_aware
  }
  # No congestion report here: given to -end_incremental, its file was
  # written to the working folder under a control character's name (run 16).
  global_route -end_incremental {*}$resistance_aware
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      destroy_wire $net
    }
  }
  set rerouted [unrouted_nets $block]
  set ::routed_elsewhere ""
  set markers [route $block $pass]

  # Markers left by the incremental route
  # The nets that a marker names lose their wires and are routed again. In
  # run 09c one spacing marker beside a partition's edge sent the whole top
  # to be routed again, which took 41 minutes and put the clock trunks on
  # slower layers (four leaf buffers' inputs at 358 to 363 ps of slew).
  # The tries stop once one leaves as many markers as before: in the shrunk
  # top of runs 15 and 16, three tries of the 653 named nets each ended at
  # the same 971 markers. Over 50 markers go straight to the fresh route below.
  for {set retry 1} {$retry <= 3 && $markers > 0 && $markers <= 50 && $::routed_elsewhere eq ""} {incr retry} {
    set nets [marker_nets $::env(REPORTS_DIR)/eco_route_drc_$pass.rpt]
    set destroyed 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        incr destroyed [destroy_wire $net]
      }
    }
    utl::info FLW 979 "ECO pass $pass: $markers markers, [llength $nets] nets named, $destroyed routed again"
    if {!$destroyed} {
      break
    }
    set previous_markers $markers
    set markers [route $block $pass]
    if {$markers >= $previous_markers} {
      break
    }
  }

  # If many markers still remain, every signal wire is taken out and the nets
  # are routed again along the updated guides. A few that survive three
  # tries are left for sign-off's DRC to judge: in run 12b one spacing marker
  # against u_sc1's M4 edge came back on every try, and routing the whole top
  # again in run 12a had not removed it either.
  if {$::routed_elsewhere eq ""} {
    set routed [design_is_routed]
  } else {
    set routed $::routed_elsewhere_complete
  }
  if {$markers > 0 && $markers <= 5 && $routed} {
    utl::warn FLW 981 "ECO pass $pass: $markers markers left after the incremental route"
  } elseif {$markers > 0 || !$routed} {
    # Routing every net again along the incremental route's guides ended at
    # the same 971 markers in the shrunk top (run 16), and so did a fresh
    # global route and detailed route in the ECO's own session (run 17),
    # while the same placement routed from a fresh global route in a new
    # session came to 0 markers. So every net is routed again that way.
    utl::warn FLW 984 "ECO pass $pass: $markers markers after the incremental route, routing every net again\
      from a fresh global route in a new session"
    if {$::routed_elsewhere eq ""} {
      orfs_write_db $results/6_eco_route_in.odb
    } else {
      file copy -force $results/$::routed_elsewhere $results/6_eco_route_in.odb
    }
    lassign [route_elsewhere 6_eco_route_in.odb 6_eco_route_out.odb 1 $reports/eco_route_drc_$pass.rpt] markers routed
    set ::routed_elsewhere 6_eco_route_out.odb
    set rerouted all
  }
  if {!$routed} {
    utl::error FLW 982 "ECO left unrouted nets"
  }

  # The database is written before extraction, which would drop the router's
  # patches from it (run 08c). Routed in a new session, it was written there.
  if {$::routed_elsewhere eq ""} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $results/6_eco_pass$pass.odb
  } else {
    file copy -force $results/$::routed_elsewhere $results/6_eco_pass$pass.odb
  }
  extract $results/6_eco_pass$pass.odb $results/6_eco_pass$pass.spef
  set previous $state
  set state [timing_state]
  puts [format "%s, %d cells added, %d resized, %d removed, %s nets routed again, %d markers, %.1f min" \
    [state_line "ECO pass $pass" $state] $added $resized $removed $rerouted $markers \
    [expr {([clock seconds] - $pass_start) / 60.0}]]
  report_check_types -max_slew -max_capacitance -violators

  # A pass that only took late clock buffers out is kept unless it loses.
  if {![gains $state $previous] &&
      !($pass == 1 && $trimmed > 0 && [misses $state] <= [misses $previous] + 1.0)} {
    break
  }
  set best $pass
  set best_state $state

  # After a route in new sessions, this session's database lacks the pass's
  # wires, so the next pass runs in a new session of this script.
  if {$::routed_elsewhere ne "" && $pass < $max_passes && ![clean $state]} {
    set stream [open $resume_file w]
    puts $stream "# written by flow/scripts/eco.tcl after pass $pass, whose route ran in new sessions"
    puts $stream "set resume_pass [expr {$pass + 1}]"
    puts $stream "set resume_best $best"
    puts $stream "set resume_trimmed $trimmed"
    close $stream
    utl::info FLW 992 "ECO: pass $pass was routed in new sessions, pass [expr {$pass + 1}] runs in a new session"
    exit
  }
}
file delete -force $resume_file

# result
# The best pass's database becomes the stage's result. Its slack is the one
# printed for that pass.
if {$best > 0} {
  file copy -force $results/6_eco_pass$best.odb $results/6_1_fill.odb
  file copy -force $results/6_eco_pass$best.spef $results/6_eco_after.spef
}
puts [format "%s, pass %d kept, %.1f min" [state_line "ECO result" $best_state] $best \
  [expr {([clock seconds] - $stage_start) / 60.0}]]
