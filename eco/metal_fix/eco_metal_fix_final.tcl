# Metal fix: timing on extracted parasitics, the cell check and the results
#
# METAL_FIX_STEP=start measures the tapeout revision's layout, and
# METAL_FIX_STEP=final checks and measures the routed fix and writes it under
# the flow's names.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/eco/snapshot/eco_snapshot_procs.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(METAL_FIX_STEP)

# layout, parasitics, then constraints
if {$step eq "start"} {
  set layout 6_metal_fix_start.odb
  set parasitics 6_metal_fix_start.spef
} else {
  set layout 6_metal_fix_released.odb
  set parasitics 6_metal_fix_released.spef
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
set block [ord::get_db_block]

# cell check
# No cell may be added, removed, moved, turned or resized, fill included.
if {$step eq "final"} {
  set before [dict create]
  set stream [open $results/6_metal_fix_start.instances]
  while {[gets $stream line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  set changed {}
  set count 0
  foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
      lappend changed "$name added"
    } elseif {[dict get $before $name] ne $now} {
      lappend changed "$name changed: [dict get $before $name] -> $now"
    }
  }
  if {$count != [dict size $before]} {
    lappend changed "[expr {[dict size $before] - $count}] cells fewer than at the start"
  }
  if {[llength $changed]} {
    foreach line [lrange $changed 0 19] {
      puts "metal fix cell check: $line"
    }
    utl::error FLW 1230 "metal fix: [llength $changed] cells changed, where a metal-only fix changes none"
  }
  utl::info FLW 1231 "metal fix cell check passed: all $count cells, fill included, as at the start"
}

# timing
# Setup with scan_en at 0 and hold with it free, as the tapeout revision's
# ECO judges them. The fix's paths are those through the spares it took.
set through {}
set stream [open $results/6_metal_fix_map.txt]
foreach line [split [read $stream] "\n"] {
  if {[llength [split $line "\t"]] >= 3 && ![string match revision* $line]} {
    lappend through [get_pins -quiet "[lindex [split $line "\t"] 2]/Y"]
  }
}
close $stream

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

set_case_analysis 0 [get_ports scan_en]
set line [format "%s: setup at slow %s" $step [slack_text [worst_path_slack {-path_delay max -corner slow}]]]
if {[llength $through]} {
  append line [format " (through the fix %s)" \
    [slack_text [worst_path_slack [list -path_delay max -corner slow -through $through]]]]
  report_checks -path_delay max -corner slow -through $through -format full_clock_expanded
}
unset_case_analysis [get_ports scan_en]
append line ", hold"
foreach corner {slow typical fast} {
  append line [format " at %s %s" $corner [slack_text [worst_path_slack [list -path_delay min -corner $corner]]]]
  if {[llength $through]} {
    append line [format " (through the fix %s)" \
      [slack_text [worst_path_slack [list -path_delay min -corner $corner -through $through]]]]
  }
}
utl::info FLW 1232 $line
set stream [open $reports/metal_fix_timing_$step.txt w]
puts $stream $line
close $stream
if {$step eq "start"} {
  exit
}

# results under the flow's names
orfs_write_db $results/6_final.odb
file copy -force $results/6_final.odb $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_final.sdc
file copy -force $results/6_final.sdc $results/6_1_fill.sdc
file copy -force $results/$parasitics $results/6_final.spef
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
