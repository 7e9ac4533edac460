# Floorplan and scan targets of one level, on a placed database or DEF

# Environment: CHECK_LEVEL (cpr_subcarrier or sarnen_cpr), CHECK_INPUT (.odb or
# .def), and for a DEF the partition's abstract in CHECK_PARTITION_LEF at the
# top. Prints one line a target and exits 1 when any is missed.
set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file dirname [info script]]/..]
source $project/scripts/check_procs.tcl

# design
if {[file extension $input] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {$level eq "sarnen_cpr"} {
    read_lef $::env(CHECK_PARTITION_LEF)
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]

# flow settings of the level
set settings {}
foreach file [list $project/flow/common.mk $project/flow/$level.mk] {
  set config [open $file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*[?]?=\s*(.*)$} $line -> key value]} {
      dict set settings $key [string trim $value]
    }
  }
  close $config
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

set pins [signal_pins $block]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  if {[string match *R90* $orient] || [string match *R270* $orient]} {
    lappend illegal "[$inst getName] turned $orient"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  if {![$inst isPlaced]} {
    lappend illegal "[$inst getName] not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [[$block getDieArea] xMin] || [$box xMax] > [[$block getDieArea] xMax] ||
      [$box yMin] < [[$block getDieArea] yMin] || [$box yMax] > [[$block getDieArea] yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {![llength $illegal]}] "macros upright, on grid, inside the die, apart" \
  "[llength $macros] macros[expr {[llength $illegal] ? ", [lrange $illegal 0 3]" : ""}]"

set utilization [core_utilization $block]

# keep-outs: no standard cell within the rows' halo of a macro
set crowded {}
set halo_dbu [ord::microns_to_dbu 0.9]
foreach inst $macros {
  set box [$inst getBBox]
  set xMin [expr {[$box xMin] - $halo_dbu}]
  set yMin [expr {[$box yMin] - $halo_dbu}]
  set xMax [expr {[$box xMax] + $halo_dbu}]
  set yMax [expr {[$box yMax] + $halo_dbu}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $xMin && [$cell_box xMin] < $xMax &&
        [$cell_box yMax] > $yMin && [$cell_box yMin] < $yMax} {
      lappend crowded "[$cell getName] at [$inst getName]"
    }
  }
}
verdict [expr {![llength $crowded]}] "no cell within 0.9 um of a macro" \
  "[llength $crowded] cells[expr {[llength $crowded] ? ", [lrange $crowded 0 2]" : ""}]"

# routing layers of the flow
set tech [ord::get_db_tech]
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set expected_top [expr {$level eq "sarnen_cpr" ? "M7" : "M6"}]
verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && $top_layer eq $expected_top}] \
  "routing layers M2 to $expected_top" "[dict get $settings MIN_ROUTING_LAYER] to $top_layer"
set high {}
dict for {name place} $pins {
  set layer [lindex $place 3]
  if {$layer ne "none" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high "$name on $layer"
  }
}
verdict [expr {![llength $high]}] "signal pins at or below $top_layer" \
  "[llength $high] above[expr {[llength $high] ? ", [lrange $high 0 3]" : ""}]"
foreach supply {VDD VSS} {
  set layers {}
  set port [$block findBTerm $supply]
  if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  set layers [dict keys $layers]
  set supply_layer [expr {$level eq "sarnen_cpr" ? "M7" : "M6"}]
  verdict [expr {$layers eq $supply_layer}] "$supply pins on $supply_layer straps" \
    "[expr {[llength $layers] ? $layers : "no pins"}]"
}

# scan chains
# Each chain is traced from scan_in[k] to scan_out[k], through SI and QN and
# through any buffers that the flow put on the way.
proc scan_successor {net chain} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_out\[$chain\]"} {
        return end
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return none
}

set chain_count [dict get $settings SCAN_CHAINS]
set limit [dict get $settings SCAN_CHAIN_LIMIT]
set chained {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set next none
  while {$net ne "NULL" && $length <= $limit} {
    set next [scan_successor $net $chain]
    if {$next in {end none}} {
      break
    }
    incr length
    dict set chained [$next getName] 1
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne "end"} {
    lappend chain_faults "chain $chain breaks after $length flops"
  } elseif {$length > $limit} {
    lappend chain_faults "chain $chain holds over $limit flops"
  }
  lappend lengths $length
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend chain_faults "[$inst getName] in no chain"
    }
  } elseif {[string match DFFHQN* $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {![llength $chain_faults] && ![llength $plain_flops]}] \
  "$chain_count scan chains of at most $limit, every flop but the synchronizer's" \
  "lengths $lengths, $scan_flops scan flops, [llength $plain_flops] plain[expr {[llength $chain_faults] ? ", [lrange $chain_faults 0 2]" : ""}]"

# level targets
source $project/scripts/floorplan_targets_$level.tcl

puts "floorplan check of $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
