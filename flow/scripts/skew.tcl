# Useful skew for the last setup misses on the routed database

# Runs after eco.tcl, on its result. A register that misses setup at SS, or
# comes within the setup target of a miss, only because its data arrive late,
# and that has hold slack to spare at every
# corner on its inputs and setup slack to spare on the paths that it
# launches, takes its clock from a buffer of its own on its leaf net. The
# configuration input link of run 15 is the case: its registers missed setup
# by up to 18.0 ps at SS, because the 610 ps input budget, the wire from the
# west pins and the hold buffers that FF needs on it fill the cycle, while the
# same registers kept 27 to 35 ps of hold slack at FF and launch only into the
# configuration unit's decode. Delaying their clock by one buffer trades that
# hold slack for setup slack; no data path changes. The new buffers' nets
# are routed, the layout is extracted again, and the result is kept only if
# setup gains and hold, slew and capacitance stay met at every corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set stage_start [clock seconds]

# the skew buffer and what it is assumed to add at each corner before it is
# routed (ps), and the slack that every hold and launch check keeps beyond
# that. A BUFx4 added about 60 ps at SS and 30 ps at FF on six registers
# (run 16), which put nine port registers up to 61.0 ps after the ports'
# mean clock, over sign-off's 55.6 ps. A BUFx6f added 20.8 ps of setup slack
# at SS to the worst register that it delayed in run 17a, where 32 ps had been
# assumed; that estimate kept the shrunk top's link out of the port window
# (run 17b). The figures at TT and FF keep the SS figure's share of run 16's.
set buffer_cell BUFx6f_ASAP7_75t_R
set assumed_delay [dict create slow 22.0 typical 15.0 fast 11.0]
set keep 6.0
# Registers within this of a setup miss count too. Sign-off's extraction read
# the link's paths up to 3 ps worse than the flow's (run 15), and flat timing,
# whose port budgets count from the mean over every register of the chip,
# read the link's input paths 9.4 ps worse than the flow (run 16: -3.8 ps at
# cfg_in_data[14], which the flow had at +5.6 ps).
set setup_target 12.0
set most_registers 200

# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival at every corner (55.6 ps). A port register that the step
# delays stays inside that window, less the keep margin, at SS and FF with
# the buffer's assumed delay. The mean and each register's latency are
# measured as the SDC's port budgets measure them. The window keeps 3 ps from
# the limit for the estimate, and the delayed port registers are measured
# again once their buffers are routed and extracted: the result is kept only
# if they stay within 1 ps of the limit. The shrunk top's link came to 54.4 ps
# in that measure (run 17d).
set port_skew_share 0.05
set port_keep 3.0
set port_keep_measured 1.0
source /opt/signoff/sdc.tcl

proc worst_slack_of {paths} {
  set worst 1e9
  foreach path_end $paths {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# setup judged with scan_en at 0, as in eco.tcl and sign-off's functional mode;
# hold with it free, so that the shift paths count too
proc skew_state {} {
  set state [dict create hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports scan_en]
  dict set state setup [sta::worst_slack -max]
  dict set state tns [sta::total_negative_slack -max]
  unset_case_analysis [get_ports scan_en]
  return $state
}

proc skew_line {label state} {
  format "%s: setup WNS %.1f ps and TNS %.1f ps with scan_en at 0, hold WNS %.1f ps, %d slew and %d capacitance violators" \
    $label [dict get $state setup] [dict get $state tns] [dict get $state hold] \
    [dict get $state slew] [dict get $state cap]
}

# registers on port paths: D fed from an input port, or an output feeding an
# output port
proc on_port_path {cell} {
  global input_names output_names
  foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "name == D"] -startpoints_only -flat] {
    if {[dict exists $input_names [get_full_name $pin]]} {
      return 1
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[dict exists $output_names [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

extract $results/6_1_fill.odb $results/6_skew_before.spef
set before [skew_state]
puts [skew_line "skew start" $before]

# the port window
set input_names [dict create]
foreach port [all_inputs] {
  dict set input_names [get_full_name $port] 1
}
set output_names [dict create]
foreach port [all_outputs] {
  dict set output_names [get_full_name $port] 1
}
lassign [::clock_arrival::measure clk] clock_name latencies means
set latency_of [dict create]
dict for {pin corners} $latencies {
  dict set latency_of [get_full_name $pin] $corners
}
set port_window [expr {$port_skew_share * [get_property [get_clocks clk] period] - $port_keep}]
foreach corner {slow fast} {
  if {![dict exists $means $corner]} {
    utl::error FLW 1013 "skew: no mean clock arrival at $corner"
  }
  utl::info FLW 1014 [format "skew: mean clock arrival at %s %.1f ps, port registers kept within %.1f ps of it" \
    $corner [sta::time_sta_ui [dict get $means $corner]] $port_window]
}
# The port budgets count from the register nearest the mean, which the step
# leaves alone.
set reference_pins {}
set stream [open $results/6_1_fill.sdc]
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $stream]] {
  if {$pin ni $reference_pins} {
    lappend reference_pins $pin
  }
}
close $stream
utl::info FLW 1015 "skew: reference pins of the port budgets: $reference_pins"

# candidates: registers whose D pin has less setup slack than the target at SS
set_case_analysis 0 [get_ports scan_en]
set misses [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target -group_path_count $most_registers \
  -endpoint_path_count 1]
# A later find_timing_paths frees these path ends, so their figures are read
# first.
set endpoints {}
foreach path_end $misses {
  lappend endpoints [list [get_cells -of_objects [get_property $path_end endpoint]] [get_property $path_end slack]]
}
set groups [dict create]
set leaf_nets [dict create]
set chosen 0
set chosen_names {}
set chosen_port_pins {}
set chosen_worst 1e9
foreach endpoint $endpoints {
  lassign $endpoint cell slack
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set clock_name_of_pin "$name/CLK"
  if {$clock_name_of_pin in $reference_pins} {
    utl::info FLW 1016 "skew: $name is the port budgets' reference, left alone"
    continue
  }
  if {[on_port_path $cell]} {
    if {![dict exists $latency_of $clock_name_of_pin]} {
      utl::error FLW 1017 "skew: no clock latency measured at $clock_name_of_pin"
    }
    set outside 0
    foreach corner {slow fast} {
      set latency [sta::time_sta_ui [dict get $latency_of $clock_name_of_pin $corner]]
      set off [expr {$latency + 1.05 * [dict get $assumed_delay $corner] - [sta::time_sta_ui [dict get $means $corner]]}]
      if {abs($off) > $port_window} {
        utl::info FLW 1018 [format "skew: %s, a port register, would stand %.1f ps from the mean at %s" $name $off $corner]
        set outside 1
        break
      }
    }
    if {$outside} {
      continue
    }
    set port_register 1
  } else {
    set port_register 0
  }
  set miss [expr {-$slack}]
  if {$miss > 0.95 * [dict get $assumed_delay slow]} {
    utl::info FLW 1002 [format "skew: %s has %.1f ps of setup slack, more than one buffer mends" $name $slack]
    continue
  }
  # the paths that it launches must take the delay at SS
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set launch [worst_slack_of [find_timing_paths -path_delay max -scenes slow -from $clock_pin \
    -group_path_count 1 -endpoint_path_count 1]]
  if {$launch < 1.05 * [dict get $assumed_delay slow] + $keep} {
    utl::info FLW 1003 [format "skew: %s launches with %.1f ps, too little to delay it" $name $launch]
    continue
  }
  # the paths into it must take the delay in hold at every corner
  unset_case_analysis [get_ports scan_en]
  set data_pins [get_pins -of_objects $cell -filter "direction == input && name != CLK"]
  set fits 1
  foreach corner {slow typical fast} {
    set hold [worst_slack_of [find_timing_paths -path_delay min -scenes $corner -to $data_pins \
      -group_path_count 1 -endpoint_path_count 1]]
    if {$hold < 1.05 * [dict get $assumed_delay $corner] + $keep} {
      utl::info FLW 1004 [format "skew: %s has %.1f ps of hold at %s, too little to delay it" $name $hold $corner]
      set fits 0
      break
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {!$fits} {
    continue
  }
  dict lappend groups [[$clock_iterm getNet] getName] [list $inst $clock_pin]
  dict set leaf_nets [[$clock_iterm getNet] getName] [get_nets -of_objects $clock_pin]
  incr chosen
  lappend chosen_names $name
  if {$port_register} {
    lappend chosen_port_pins $clock_name_of_pin
  }
  set chosen_worst [expr {min($chosen_worst, $slack)}]
  utl::info FLW 1005 [format "skew: %s, setup slack %.1f ps, launch slack %.1f ps" $name $slack $launch]
}
unset_case_analysis [get_ports scan_en]
if {!$chosen} {
  utl::info FLW 1006 "skew: no register can take a later clock"
  exit
}

# one buffer for each leaf net, at the centre of the registers that it takes
remove_fillers
global_route -start_incremental
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}
set index 0
dict for {net_name insts} $groups {
  set pins {}
  set x 0
  set y 0
  foreach entry $insts {
    lassign $entry inst clock_pin
    lappend pins $clock_pin
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $insts]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  set buffer_name skew_buffer_$index
  insert_buffer -buffer_cell $buffer_cell -net [dict get $leaf_nets $net_name] -load_pins $pins \
    -location $location -buffer_name $buffer_name -net_name skew_net_$index
  utl::info FLW 1007 "skew: a $buffer_cell on $net_name for $count registers"
  incr index
}
# insert_buffer appends a number to the name that it is given
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
utl::info FLW 1012 "skew: new cells [join $new_cells {, }]"

# Only the new buffers move: every other cell is locked while the placer
# legalizes.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the leaf nets that lost loads and the new nets are routed again
set resistance_aware {}
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  set resistance_aware -resistance_aware
}
global_route -end_incremental {*}$resistance_aware
foreach name [concat [dict keys $groups] [lmap cell $new_cells {[[[$block findInst $cell] findITerm Y] getNet] getName}]] {
  destroy_wire [$block findNet $name]
}
set markers [route $block skew]
for {set retry 1} {$retry <= 3 && $markers > 0} {incr retry} {
  set destroyed 0
  foreach name [marker_nets $::env(REPORTS_DIR)/eco_route_drc_skew.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      incr destroyed [destroy_wire $net]
    }
  }
  utl::info FLW 1008 "skew: $markers markers, $destroyed nets routed again"
  if {!$destroyed} {
    break
  }
  set markers [route $block skew]
}
if {$markers > 0 || ![design_is_routed]} {
  utl::warn FLW 1009 "skew: $markers markers after routing, the ECO's result is kept"
  exit
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $results/6_skew.odb
extract $results/6_skew.odb $results/6_skew_after.spef
set after [skew_state]
puts [skew_line "skew result" $after]
set_case_analysis 0 [get_ports scan_en]
set chosen_after 1e9
foreach name $chosen_names {
  set pins [get_pins -of_objects [get_cells $name] -filter "name == D"]
  set chosen_after [expr {min($chosen_after, [worst_slack_of [find_timing_paths -path_delay max -scenes slow -to $pins \
    -group_path_count 1 -endpoint_path_count 1]])}]
}
unset_case_analysis [get_ports scan_en]
utl::info FLW 1019 [format "skew: the delayed registers' worst setup slack at SS %.1f ps, before %.1f ps" \
  $chosen_after $chosen_worst]

# the delayed port registers against the port window, measured on the routed
# and extracted buffers
lassign [::clock_arrival::measure clk] clock_name latencies means
set latency_of [dict create]
dict for {pin corners} $latencies {
  dict set latency_of [get_full_name $pin] $corners
}
set worst_port_off 0.0
foreach pin $chosen_port_pins {
  foreach corner {slow fast} {
    set off [expr {abs([sta::time_sta_ui [dict get $latency_of $pin $corner]] - \
      [sta::time_sta_ui [dict get $means $corner]])}]
    set worst_port_off [expr {max($worst_port_off, $off)}]
  }
}
set port_window_measured [expr {$port_skew_share * [get_property [get_clocks clk] period] - $port_keep_measured}]
utl::info FLW 1020 [format "skew: %d delayed port registers, the farthest %.1f ps from the mean (window %.1f ps)" \
  [llength $chosen_port_pins] $worst_port_off $port_window_measured]

# kept only if setup gains and nothing else is lost: the worst slack, or that
# of the delayed registers where the worst lies elsewhere and stays
if {([dict get $after setup] > [dict get $before setup] + 1.0 ||
     ($chosen_after > $chosen_worst + 1.0 && [dict get $after setup] >= [dict get $before setup] - 0.5)) &&
    [dict get $after hold] >= min(0.0, [dict get $before hold]) && $worst_port_off <= $port_window_measured &&
    [dict get $after slew] <= [dict get $before slew] && [dict get $after cap] <= [dict get $before cap]} {
  file copy -force $results/6_skew.odb $results/6_1_fill.odb
  file copy -force $results/6_skew_after.spef $results/6_eco_after.spef
  utl::info FLW 1010 [format "skew: kept, %d registers on %d buffers, %.1f min" $chosen [llength $new_cells] \
    [expr {([clock seconds] - $stage_start) / 60.0}]]
} else {
  utl::warn FLW 1011 "skew: not kept, the ECO's result stands"
}
