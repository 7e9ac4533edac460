# Snapshot ECO: timing on extracted parasitics, repair of the ECO's cone, the keep check and the results
#
# SNAPSHOT_STEP=start measures the start layout. SNAPSHOT_STEP=eco measures
# the layout that eco_snapshot.tcl routed and repairs the ECO's cone, and
# SNAPSHOT_STEP=final measures the repaired layout, checks what was kept and
# writes the results.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
source $::env(PROJECT_ROOT)/eco/snapshot/eco_snapshot_procs.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(SNAPSHOT_STEP)
set stage_start [clock seconds]

# layout, parasitics, then constraints
# The SDC takes its port-budget reference from the register nearest the mean
# clock arrival, so it is read after the parasitics, as sign-off reads it.
if {$step eq "start"} {
  set layout 6_snapshot_start.odb
  set parasitics 6_snapshot_start.spef
} else {
  set layout [expr {$step eq "eco" ? "6_snapshot_route" : "6_snapshot_repair"}]
  set parasitics $layout.spef
  append layout .odb
  extract_layout $results/$layout $results/$parasitics
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$layout
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/$parasitics
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Setup is judged with scan_en at 0, as in eco.tcl and sign-off's functional
# mode, and hold with it free, so that the shift paths count too.
proc worst_path_slack {arguments} {
  set worst ""
  foreach path_end [find_timing_paths {*}$arguments -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  expr {$slack eq "" ? "none" : [format "%.1f ps" $slack]}
}

proc timing_figures {label endpoints} {
  set figures [dict create]
  set_case_analysis 0 [get_ports scan_en]
  dict set figures setup design [worst_path_slack {-path_delay max -corner slow}]
  if {[llength $endpoints]} {
    dict set figures setup cone [worst_path_slack [list -path_delay max -corner slow -to $endpoints]]
  }
  unset_case_analysis [get_ports scan_en]
  set line [format "%s: setup at slow %s" $label [slack_text [dict get $figures setup design]]]
  if {[llength $endpoints]} {
    append line [format " (ECO endpoints %s)" [slack_text [dict get $figures setup cone]]]
  }
  append line ", hold"
  foreach corner {slow typical fast} {
    dict set figures hold $corner design [worst_path_slack [list -path_delay min -corner $corner]]
    append line [format " at %s %s" $corner [slack_text [dict get $figures hold $corner design]]]
    if {[llength $endpoints]} {
      dict set figures hold $corner cone [worst_path_slack [list -path_delay min -corner $corner -to $endpoints]]
      append line [format " (ECO endpoints %s)" [slack_text [dict get $figures hold $corner cone]]]
    }
  }
  utl::info FLW 1130 $line
  if {[llength $endpoints]} {
    set_case_analysis 0 [get_ports scan_en]
    report_checks -path_delay max -corner slow -to $endpoints -group_path_count 5 -format end
    unset_case_analysis [get_ports scan_en]
    report_checks -path_delay min -corner fast -to $endpoints -group_path_count 5 -format end
  }
  return $line
}

if {$step eq "start"} {
  set stream [open $reports/snapshot_timing_start.txt w]
  puts $stream [timing_figures "start layout" {}]
  close $stream
  exit
}

# the ECO's endpoints
source $results/6_snapshot_cone.tcl
set endpoint_iterms {}
foreach name $snapshot_flops {
  foreach pin {D SI} {
    lappend endpoint_iterms [[$block findInst $name] findITerm $pin]
  }
}
foreach name $spare_flops {
  lappend endpoint_iterms [[$block findInst $name] findITerm SI]
}
foreach pin [concat $snapshot_redriven [list $snapshot_successor] $spare_successors] {
  set cut [string last / $pin]
  lappend endpoint_iterms [[$block findInst [string range $pin 0 [expr {$cut - 1}]]] \
    findITerm [string range $pin [expr {$cut + 1}] end]]
}
set endpoints {}
foreach iterm $endpoint_iterms {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {[llength $pin] != 1} {
    utl::error FLW 1131 "snapshot: no timing pin for [pin_name $iterm]"
  }
  lappend endpoints $pin
}
set new_names [dict create]
foreach name $snapshot_cells {
  dict set new_names $name 1
}
if {$step eq "final"} {
  source $results/6_snapshot_repair.tcl
  foreach name $repair_cells {
    dict set new_names $name 1
  }
}
set cone [cone_instances $block $endpoint_iterms $new_names]

if {$step eq "eco"} {
  set stream [open $reports/snapshot_timing_route.txt w]
  puts $stream [timing_figures "ECO layout before repair" $endpoints]
  close $stream

  # repair of the cone
  # Every start instance outside the cone and every net that leaves the cone
  # is dont_touch, so the repair changes only the ECO's own logic. A joined
  # signal net that feeds an ECO endpoint stays open too, so that a hold
  # buffer can go in front of that endpoint alone.
  set fill [take_out_fill $block]
  set untouched_instances 0
  foreach inst [$block getInsts] {
    if {![dict exists $cone [$inst getName]]} {
      $inst setDoNotTouch 1
      incr untouched_instances
    }
  }
  # Spares stay dont_touch but for the flops, in front of whose scan inputs
  # hold buffers must go, which a dont_touch load forbids (RSZ-3009).
  foreach name [concat $spare_cells $spare_clock_buffers] {
    [$block findInst $name] setDoNotTouch [expr {$name ni $spare_flops}]
  }
  set endpoint_nets [dict create]
  foreach iterm $endpoint_iterms {
    dict set endpoint_nets [[$iterm getNet] getName] 1
  }
  set joined_names [dict create]
  foreach name $snapshot_joined {
    dict set joined_names $name 1
  }
  set open_nets 0
  foreach net [$block getNets] {
    set inside [expr {[$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]}]
    if {$inside && [dict exists $joined_names [$net getName]] && [dict exists $endpoint_nets [$net getName]]} {
      incr open_nets
      continue
    }
    foreach iterm [$net getITerms] {
      if {!$inside || ![dict exists $cone [[$iterm getInst] getName]]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      incr open_nets
    } else {
      $net setDoNotTouch 1
    }
  }
  utl::info FLW 1132 "snapshot: cone of [dict size $cone] cells, $open_nets nets open to repair,\
    $untouched_instances instances dont_touch"

  # repair_timing legalizes its own buffers and moves unlocked cells aside,
  # so every start cell is locked from here to the end of legalization.
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(FASTROUTE_TCL)
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental
  est::set_parasitics_src placement
  # Pin swaps, cloning and buffer removal would move pins of the dont_touch
  # nets (ODB-0372 on a patch gate's input from cfg_out_ready), so repair
  # sizes and buffers only.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

  set added {}
  set resized {}
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $name
      dict set changed $name 1
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $name
      dict set changed $name 1
    }
  }
  set removed 0
  dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  utl::info FLW 1133 "snapshot repair: [llength $added] cells added, [llength $resized] resized, $removed removed"

  foreach name $resized {
    [$block findInst $name] setPlacementStatus PLACED
  }
  lassign [legalize_new_cells $block $changed $fill SNAPSHOT_FILL_REPAIR_] - - fill_removed fill_added
  set moved 0
  set moved_most 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    lassign [lindex [dict get $before [$inst getName]] 1] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > 0} {
      incr moved
      set moved_most [expr {max($moved_most, $distance)}]
    }
  }
  set moved_most [ord::dbu_to_microns $moved_most]
  utl::info FLW 1134 [format "snapshot repair: %d start cells moved (at most %.3f um), %d fill cells removed, %d added" \
    $moved $moved_most $fill_removed $fill_added]
  set touched {}
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [$iterm getNet]
      }
    }
  }
  if {[llength $touched]} {
    set markers [route_touched $block [lsort -unique $touched] 6_snapshot_repair_placed.odb 6_snapshot_repair.odb \
      snapshot_repair]
  } else {
    orfs_write_db $results/6_snapshot_repair.odb
    set markers 0
  }
  set stream [open $results/6_snapshot_repair.tcl w]
  puts $stream [list set repair_cells $added]
  puts $stream [list set repair_figures [list [llength $added] [llength $resized] $removed $moved $markers]]
  close $stream
  if {$markers > 0} {
    utl::error FLW 1126 "snapshot: $markers DRC markers left after the repair's route, see eco_route_drc_snapshot_repair.rpt"
  }
  utl::info FLW 1139 [format "snapshot repair session done, %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
  exit
}

set after_repair [timing_figures "ECO result" $endpoints]

# keep check
# Every start instance outside the cone keeps its master, place and
# connections, and every start net outside the cone and the joined nets
# keeps its wires.
set exempt [dict create]
foreach name $snapshot_joined {
  dict set exempt $name 1
}
dict for {name -} $cone {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set exempt [[$iterm getNet] getName] 1
      }
    }
  }
}
lassign [kept_failures $block $results/6_snapshot_start.state $cone $exempt] failures rerouted
foreach failure [lrange $failures 0 19] {
  puts "snapshot keep check: $failure"
}

# Start nets that the detailed router took up again beside the new cells are
# listed for the own check check-snapshot-keep, and the stage goes on: the
# router has no way to hold them, and the layout is still needed to judge it.
set instance_failures [lsearch -all -inline -glob $failures "instance *"]
set net_failures [lsearch -all -inline -glob $failures "net *"]
set stream [open $reports/snapshot_keep.txt w]
puts $stream "start instances outside the cone changed: [llength $instance_failures]"
puts $stream "start nets outside the cone and the joined nets changed: [llength $net_failures]"
foreach failure $failures {
  puts $stream $failure
}
close $stream

# results under the flow's names
set new_nets 0
foreach net [$block getNets] {
  if {[string match snapshot.* [$net getName]] || [string match *_scan [$net getName]]} {
    incr new_nets
  }
}
# The repair session held every cell and net outside the cone with
# dont_touch, the rails too, so its refill stayed off them (run 21d: 95,272
# supply pins on no net). The flags go before the rails are tied again and
# the results are written.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
connect_supplies
foreach name [concat $spare_cells $spare_clock_buffers] {
  [$block findInst $name] setDoNotTouch 1
}
orfs_write_db $results/6_final.odb
file copy -force $results/6_final.odb $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_final.sdc
file copy -force $results/6_final.sdc $results/6_1_fill.sdc
file copy -force $results/$parasitics $results/6_final.spef
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def

set lines {}
foreach name {start route} {
  if {[file exists $reports/snapshot_timing_$name.txt]} {
    set stream [open $reports/snapshot_timing_$name.txt]
    lappend lines [string trim [read $stream]]
    close $stream
  }
}
lassign $snapshot_layout_figures moved moved_most fill_removed fill_added layout_nets layout_markers
lassign $repair_figures repair_added repair_resized repair_removed repair_moved repair_markers
set stream [open $reports/snapshot_summary.txt w]
puts $stream "snapshot ECO on the outline change's final layout"
puts $stream "cells added: [llength $snapshot_cells] in the layout stage, $repair_added by repair"
puts $stream "of the layout stage's: [llength $spare_cells] spare cells in [llength [lsearch -all $spare_cells *_tie_low]]\
  groups and [llength $spare_clock_buffers] clock buffers of the spare flops"
puts $stream "cells resized by repair: $repair_resized, removed: $repair_removed"
puts $stream [format "start cells moved: %d in the layout stage (at most %.3f um), %d by repair" \
  $moved $moved_most $repair_moved]
puts $stream "fill cells removed: $fill_removed, added: $fill_added (layout stage)"
puts $stream "nets routed in the layout stage: $layout_nets, start nets whose wires changed: $rerouted, new nets: $new_nets"
puts $stream "DRC markers: $layout_markers after the layout stage, $repair_markers after the repair"
foreach line $lines {
  puts $stream $line
}
puts $stream $after_repair
puts $stream "keep check: [llength $failures] failures"
close $stream

if {[llength $instance_failures]} {
  utl::error FLW 1137 "snapshot keep check failed: [llength $instance_failures] start instances outside the ECO changed"
}
if {[llength $net_failures]} {
  utl::warn FLW 1141 "snapshot keep check: [llength $net_failures] start nets outside the cone and the joined nets\
    were routed again, see snapshot_keep.txt"
} else {
  utl::info FLW 1138 "snapshot keep check passed: start instances outside the cone of [dict size $cone] cells and\
    start nets outside it and the [llength $snapshot_joined] joined nets are unchanged"
}
