# Useful skew, faster cells and crossing repeaters for the last setup misses
# on the routed database

# Runs after eco.tcl, on its result, in three parts:
# - Each gate and buffer on the worst path of an endpoint within the setup
#   target at SS takes the SLVT cell of the same footprint, unless a path
#   through it would then keep too little hold slack.
# - A register that still misses setup at SS, or comes within the setup
#   target of a miss, only because its data arrive late, and that has hold
#   slack to spare at every corner on its inputs and setup slack to spare on
#   the paths that it launches, takes its clock from a buffer of its own on
#   its leaf net. The configuration input link of run 15 is the case: its
#   registers missed setup by up to 18.0 ps at SS, because the 610 ps input
#   budget, the wire from the west pins and the hold buffers that FF needs on
#   it fill the cycle, while the same registers kept 27 to 35 ps of hold slack
#   at FF and launch only into the configuration unit's decode.
# - A south crossing into a north partition within the setup target gets a
#   repeater halfway up the spine channel.
# The new buffers' nets are routed, the layout is extracted again, and the
# result is kept only if setup gains and hold, slew and capacitance stay met
# at every corner.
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
# Cells from the fastest to the slowest, with their assumed delays. The
# increments over BUFx6f are the Liberty's at 8 fF and a 25 ps input slew.
set skew_cells {
  BUFx6f_ASAP7_75t_R {slow 22.0 typical 15.0 fast 11.0}
  BUFx4f_ASAP7_75t_R {slow 26.7 typical 17.0 fast 13.1}
  BUFx3_ASAP7_75t_R {slow 30.7 typical 19.0 fast 15.0}
  BUFx2_ASAP7_75t_R {slow 39.7 typical 23.0 fast 18.8}
}
set cell_names [dict keys $skew_cells]
# The flat session's port-budget reference can lie later at SS late than the
# top's by the spread of a partition register's clock path (6.9 ps in run
# 17a): a delayed register gets the cell that brings it this far past 0.
set setup_goal 9.0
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

# faster cells on the worst data paths
# The configuration input link of run 18 spent 128 ps at SS in its input
# buffer and three gates of RVT and LVT (an OA211x2 took 67.4 ps), beside the
# 200 ps of hold buffers that FF needs, and a later clock then had to make up
# the miss inside the port window: the outline change's link registers came to
# 54.4 ps of the 55.6 ps limit (run 17d). Each gate and buffer on the worst path
# of an endpoint within the setup target at SS takes the SLVT cell of the
# same footprint, which needs no new wire. Hold buffers, registers, cells
# kept from repair and the partitions are left alone, and a cell goes back if
# a path through it then keeps less hold slack than swap_hold_keep at any
# corner. The register step below then works on what is left.
set swap_suffixes {_ASAP7_75t_R _ASAP7_75t_L}
# A swapped cell keeps this much hold slack on every path through it. Flat
# timing reads hold on the configuration inputs about 10 ps below the flow,
# since its port-budget reference clocks earlier: with 10 ps kept here,
# cfg_id[2] came to +0.1 ps at FF in flat timing and +7.0 ps in sign-off
# (run 19c).
set swap_hold_keep 16.0
set swap_target _ASAP7_75t_SL
set_case_analysis 0 [get_ports scan_en]
set swap_paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
  -group_path_count $most_registers -endpoint_path_count 1]
set swap_cells [dict create]
set swap_worst 1e9
set swap_endpoints {}
foreach path_end $swap_paths {
  set swap_worst [expr {min($swap_worst, [get_property $path_end slack])}]
  lappend swap_endpoints [get_property $path_end endpoint]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $swap_cells $name] || [string match hold* $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach suffix $swap_suffixes {
      if {[string match *$suffix $master]} {
        set faster [string range $master 0 end-[string length $suffix]]$swap_target
        if {[[ord::get_db] findMaster $faster] ne "NULL"} {
          dict set swap_cells $name [list $master $faster]
        }
      }
    }
  }
}
foreach {name masters} $swap_cells {
  replace_cell [get_cells $name] [lindex $masters 1]
}
unset_case_analysis [get_ports scan_en]
set swapped_back 0
foreach {name masters} $swap_cells {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach corner {slow typical fast} {
    set hold [worst_slack_of [find_timing_paths -path_delay min -scenes $corner -through $output \
      -group_path_count 1 -endpoint_path_count 1]]
    if {$hold < $swap_hold_keep} {
      replace_cell [get_cells $name] [lindex $masters 0]
      dict unset swap_cells $name
      incr swapped_back
      utl::info FLW 1028 [format "skew: %s keeps %s, %.1f ps of hold at %s with SLVT" $name [lindex $masters 0] $hold $corner]
      break
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
set swap_after 1e9
foreach endpoint $swap_endpoints {
  set swap_after [expr {min($swap_after, [worst_slack_of [find_timing_paths -path_delay max -scenes slow \
    -to $endpoint -group_path_count 1 -endpoint_path_count 1]])}]
}
unset_case_analysis [get_ports scan_en]
utl::info FLW 1029 [format "skew: %d cells on the worst paths of %d endpoints take SLVT (%d kept for hold), their worst setup slack at SS %.1f ps, before %.1f ps" \
  [dict size $swap_cells] [llength $swap_endpoints] $swapped_back $swap_after $swap_worst]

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
set group_need [dict create]
set group_fit [dict create]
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
    set fit -1
    foreach cell_name $cell_names {
      set outside 0
      foreach corner {slow fast} {
        set latency [sta::time_sta_ui [dict get $latency_of $clock_name_of_pin $corner]]
        set off [expr {$latency + 1.05 * [dict get $skew_cells $cell_name $corner] - [sta::time_sta_ui [dict get $means $corner]]}]
        if {abs($off) > $port_window} {
          set outside 1
          break
        }
      }
      if {$outside} {
        break
      }
      incr fit
    }
    if {$fit < 0} {
      utl::info FLW 1018 [format "skew: %s, a port register, would stand %.1f ps from the mean at %s" $name $off $corner]
      continue
    }
    set port_register 1
  } else {
    set fit [expr {[llength $cell_names] - 1}]
    set port_register 0
  }
  set miss [expr {-$slack}]
  # the paths that it launches must take the delay at SS
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set launch [worst_slack_of [find_timing_paths -path_delay max -scenes slow -from $clock_pin \
    -group_path_count 1 -endpoint_path_count 1]]
  while {$fit >= 0 && $launch < 1.05 * [dict get $skew_cells [lindex $cell_names $fit] slow] + $keep} {
    incr fit -1
  }
  if {$fit < 0} {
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
    while {$fit >= 0 && $hold < 1.05 * [dict get $skew_cells [lindex $cell_names $fit] $corner] + $keep} {
      incr fit -1
    }
    if {$fit < 0} {
      utl::info FLW 1004 [format "skew: %s has %.1f ps of hold at %s, too little to delay it" $name $hold $corner]
      set fits 0
      break
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {!$fits} {
    continue
  }
  if {$miss > 0.95 * [dict get $skew_cells [lindex $cell_names $fit] slow]} {
    utl::info FLW 1002 [format "skew: %s has %.1f ps of setup slack, more than one buffer mends" $name $slack]
    continue
  }
  # the fastest cell that brings it to the goal, or the slowest that fits
  set need 0
  while {$need < $fit && 0.95 * [dict get $skew_cells [lindex $cell_names $need] slow] < $miss + $setup_goal} {
    incr need
  }
  set net_key [[$clock_iterm getNet] getName]
  dict set group_need $net_key [expr {max($need, [dict exists $group_need $net_key] ? [dict get $group_need $net_key] : 0)}]
  dict set group_fit $net_key [expr {min($fit, [dict exists $group_fit $net_key] ? [dict get $group_fit $net_key] : 99)}]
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

# repeaters on the south crossings
# A south input that feeds a north partition crosses the south partition on
# one wire from the buffer at its pin (sarnen_cpr_post_cts.tcl). In run 18 the
# dm1_ready crossing's 119 um wire took 53.6 ps and left 163.9 ps of slew at
# the channel's buffer, which then took 51.3 ps, at SS; flat timing missed by
# 0.9 ps there, with 81.3 ps of hold slack at FF. The registers lie inside the
# partition, so no later clock can help. A crossing within the setup target
# of a miss at SS gets one repeater in the spine channel halfway up, if its
# paths keep more hold slack at every corner than the repeater can take off
# them by making the crossing faster. The rows nearest
# the wire's middle give its place, since the middle itself lies over the
# partition.
set repeater_cell BUFx6f_ASAP7_75t_SL
set repeater_hold [dict create slow 30.0 typical 20.0 fast 15.0]
set crossings [dict create]
foreach inst [$block getInsts] {
  if {![string match crossing_driver* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    utl::info FLW 1021 "skew: [$net getName] has [llength $loads] loads, no repeater"
    continue
  }
  set driver_pin [get_pins [$inst getName]/Y]
  set_case_analysis 0 [get_ports scan_en]
  set crossing_slack [worst_slack_of [find_timing_paths -path_delay max -scenes slow -through $driver_pin \
    -group_path_count 1 -endpoint_path_count 1]]
  unset_case_analysis [get_ports scan_en]
  if {$crossing_slack >= $setup_target} {
    utl::info FLW 1022 [format "skew: %s has %.1f ps of setup slack at SS, no repeater" [$net getName] $crossing_slack]
    continue
  }
  set fits 1
  foreach corner {slow typical fast} {
    set hold [worst_slack_of [find_timing_paths -path_delay min -scenes $corner -through $driver_pin \
      -group_path_count 1 -endpoint_path_count 1]]
    if {$hold < [dict get $repeater_hold $corner] + $keep} {
      utl::info FLW 1023 [format "skew: %s has %.1f ps of hold at %s, no repeater" [$net getName] $hold $corner]
      set fits 0
      break
    }
  }
  if {!$fits} {
    continue
  }
  lassign [[$inst findITerm Y] getAvgXY] - driver_x driver_y
  set load [lindex $loads 0]
  lassign [$load getAvgXY] - load_x load_y
  set middle_x [expr {($driver_x + $load_x) / 2}]
  set middle_y [expr {($driver_y + $load_y) / 2}]
  set width [[[ord::get_db] findMaster $repeater_cell] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $middle_y || [$box yMax] <= $middle_y} {
      continue
    }
    set x [expr {max([$box xMin], min($middle_x, [$box xMax] - $width))}]
    if {$best eq "" || abs($x - $middle_x) < abs([lindex $best 0] - $middle_x)} {
      set best [list $x [$box yMin]]
    }
  }
  if {$best eq ""} {
    utl::info FLW 1024 "skew: no row at the middle of [$net getName], no repeater"
    continue
  }
  dict set crossings [$net getName] [list [$load getInst] [[$load getMTerm] getName] $best $crossing_slack]
  utl::info FLW 1025 [format "skew: %s, setup slack %.1f ps, a repeater at (%.2f, %.2f) um" [$net getName] \
    $crossing_slack [ord::dbu_to_microns [lindex $best 0]] [ord::dbu_to_microns [lindex $best 1]]]
}

if {!$chosen && ![dict size $crossings] && ![dict size $swap_cells]} {
  utl::info FLW 1006 "skew: no register can take a later clock, no crossing needs a repeater and no cell took SLVT"
  exit
}
set new_cells {}
set crossing_worst 1e9

# new cells, placed and routed; the swapped cells alone need neither
if {$chosen || [dict size $crossings]} {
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
    set buffer_cell [lindex $cell_names [expr {min([dict get $group_need $net_name], [dict get $group_fit $net_name])}]]
    insert_buffer -buffer_cell $buffer_cell -net [dict get $leaf_nets $net_name] -load_pins $pins \
      -location $location -buffer_name $buffer_name -net_name skew_net_$index
    utl::info FLW 1007 "skew: a $buffer_cell on $net_name for $count registers"
    incr index
  }
  set index 0
  dict for {net_name entry} $crossings {
    lassign $entry load_inst load_pin location crossing_slack
    insert_buffer -buffer_cell $repeater_cell -net [get_nets $net_name] \
      -load_pins [get_pins [$load_inst getName]/$load_pin] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name crossing_repeater_$index -net_name crossing_repeater_net_$index
    set crossing_worst [expr {min($crossing_worst, $crossing_slack)}]
    utl::info FLW 1026 "skew: a $repeater_cell on $net_name"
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
  foreach name [concat [dict keys $groups] [dict keys $crossings] \
    [lmap cell $new_cells {[[[$block findInst $cell] findITerm Y] getNet] getName}]] {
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
}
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
set swap_final 1e9
foreach endpoint $swap_endpoints {
  set swap_final [expr {min($swap_final, [worst_slack_of [find_timing_paths -path_delay max -scenes slow \
    -to $endpoint -group_path_count 1 -endpoint_path_count 1]])}]
}
set crossing_after 1e9
dict for {net_name entry} $crossings {
  lassign $entry load_inst load_pin
  set crossing_after [expr {min($crossing_after, [worst_slack_of [find_timing_paths -path_delay max -scenes slow \
    -through [get_pins [$load_inst getName]/$load_pin] -group_path_count 1 -endpoint_path_count 1]])}]
}
unset_case_analysis [get_ports scan_en]
utl::info FLW 1019 [format "skew: the delayed registers' worst setup slack at SS %.1f ps, before %.1f ps" \
  $chosen_after $chosen_worst]
utl::info FLW 1030 [format "skew: the worst setup slack at SS of the endpoints within the target before the step %.1f ps, %.1f ps before" \
  $swap_final $swap_worst]
if {[dict size $crossings]} {
  utl::info FLW 1027 [format "skew: the repeated crossings' worst setup slack at SS %.1f ps, before %.1f ps" \
    $crossing_after $crossing_worst]
}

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
# of the delayed registers or of the repeated crossings where the worst lies
# elsewhere and stays; neither group may lose
set stays [expr {[dict get $after setup] >= [dict get $before setup] - 0.5}]
if {([dict get $after setup] > [dict get $before setup] + 1.0 ||
     ($chosen_after > $chosen_worst + 1.0 && $stays) || ($crossing_after > $crossing_worst + 1.0 && $stays) ||
     ($swap_final > $swap_worst + 1.0 && $stays)) &&
    $chosen_after >= $chosen_worst && $crossing_after >= $crossing_worst && $swap_final >= $swap_worst &&
    [dict get $after hold] >= min(0.0, [dict get $before hold]) && $worst_port_off <= $port_window_measured &&
    [dict get $after slew] <= [dict get $before slew] && [dict get $after cap] <= [dict get $before cap]} {
  file copy -force $results/6_skew.odb $results/6_1_fill.odb
  file copy -force $results/6_skew_after.spef $results/6_eco_after.spef
  utl::info FLW 1010 [format "skew: kept, %d cells on SLVT, %d registers and %d crossings on %d buffers, %.1f min" \
    [dict size $swap_cells] $chosen [dict size $crossings] [llength $new_cells] \
    [expr {([clock seconds] - $stage_start) / 60.0}]]
} else {
  utl::warn FLW 1011 "skew: not kept, the ECO's result stands"
}
