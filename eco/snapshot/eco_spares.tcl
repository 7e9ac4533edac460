# Spare cell groups of the tapeout revision, sourced by eco_snapshot.tcl before legalization
#
# Each group holds the mix of eco/snapshot/spares.tsv and a tie cell of each
# value. Every spare input is tied low, outputs stay open, and the cells are
# named spare_<group>_<kind>_<index> so that a later metal fix finds them by
# name. The spare flop is clocked by a buffer of its own on the input net of
# a nearby leaf's driver, as the snapshot's flops are, and shifts in the scan
# chain that passes nearest to it, so that it stays testable and keeps the
# clock tree's leaves as they are.

# groups and mix
set spare_groups {}
set spare_mix {}
set stream [open $::env(SNAPSHOT_SPARES)]
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "cell"} {
    lassign $fields - kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1150 "spares: no cell $master_name"
    }
    lappend spare_mix [list $kind $master $count]
  } else {
    lassign $fields group x y
    lappend spare_groups [list $group [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  }
}
close $stream
if {![llength $spare_groups] || ![llength $spare_mix]} {
  utl::error FLW 1151 "spares: $::env(SNAPSHOT_SPARES) holds no groups or no mix"
}

set spare_cells {}
set spare_flops {}
set spare_successors {}
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_R]

proc spare_inst {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1152 "spares: an instance $name exists already"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc nearest_inst {insts x y} {
  set nearest ""
  set best_distance 1e18
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
    if {$distance < $best_distance} {
      set nearest $inst
      set best_distance $distance
    }
  }
  return $nearest
}

# cells of each group
foreach group $spare_groups {
  lassign $group name x y

  set tie_high [spare_inst $block $tie_high_master spare_${name}_tie_high $x $y]
  set high [odb::dbNet_create $block spare_${name}_high]
  [$tie_high findITerm H] connect $high
  set tie_low [spare_inst $block $tie_low_master spare_${name}_tie_low $x $y]
  set low [odb::dbNet_create $block spare_${name}_low]
  [$tie_low findITerm L] connect $low
  lappend spare_cells $tie_high $tie_low

  foreach entry $spare_mix {
    lassign $entry kind master count
    for {set index 0} {$index < $count} {incr index} {
      set inst [spare_inst $block $master spare_${name}_${kind}_$index $x $y]
      lappend spare_cells $inst
      if {[string match SDFH* [$master getName]]} {
        lappend spare_flops $inst
        [$inst findITerm D] connect $low
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $low
        }
      }
    }
  }
}

# clock and scan enable of the spare flops
# Each spare flop has a copy of a leaf's driver of its own, beside that driver
# and on its input net, so the parent net takes one short branch and the
# long wire to the group is the new leaf's. The leaf is the nearest ungated
# one within 30 um, else the nearest of any kind: outside the north band
# every leaf is behind a clock gate (the combiner's and the gain loop's), and
# a spare in the spine on a band leaf had its clock 294 ps late and a parent
# net with a slew of 274 ps.
set gated_drivers {}
set ungated_drivers {}
dict for {name ungated} [ungated_leaves $block] {
  set driver [[net_driver [$block findNet $name]] getInst]
  if {$ungated} {
    lappend ungated_drivers $driver
  } else {
    lappend gated_drivers $driver
  }
}
set spare_clock_buffers {}
set reach [ord::microns_to_dbu 30.0]
foreach flop $spare_flops {
  regexp {^spare_(.+)_flop_[0-9]+$} [$flop getName] -> group
  lassign [$flop getLocation] x y

  set leaf_driver [nearest_inst $ungated_drivers $x $y]
  lassign [$leaf_driver getLocation] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
    set leaf_driver [nearest_inst [concat $ungated_drivers $gated_drivers] $x $y]
    lassign [$leaf_driver getLocation] driver_x driver_y
  }
  set buffer [spare_inst $block [$leaf_driver getMaster] spare_${group}_clock_buffer $driver_x $driver_y]
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
      [$buffer findITerm [[$iterm getMTerm] getName]] connect $parent
    } elseif {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  set leaf [odb::dbNet_create $block spare_${group}_clock]
  $leaf setSigType CLOCK
  [$buffer findITerm $output] connect $leaf
  [$flop findITerm CLK] connect $leaf
  dict set joined [$parent getName] 1
  lappend spare_clock_buffers $buffer
  utl::info FLW 1156 "spares: [$flop getName] on [$buffer getName] from [$parent getName],\
    [expr {[lsearch -exact $ungated_drivers $leaf_driver] >= 0 ? "ungated" : "gated"}] leaf of [$leaf_driver getName]"

  set enable [[[nearest_inst $top_flops $x $y] findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  dict set joined [$enable getName] 1
}

# scan chains
# The chains are traced again with the snapshot's flops in them. Each spare
# flop goes in front of the nearest chain flop whose chain stays within the
# limit. The names differ from the snapshot's stitching above, whose cut the
# layout session still writes out.
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set links {}
  while 1 {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      utl::error FLW 1153 "spares: scan chain $chain forks or ends after [llength $links] flops, at net [$net getName]"
    }
    lassign [lindex $stops 0] kind stop
    if {$kind eq "port"} {
      break
    }
    lappend links $stop
    set net [[[$stop getInst] findITerm QN] getNet]
  }
  lappend chains $links
}

set report [open $::env(REPORTS_DIR)/spare_scan.txt w]
foreach flop $spare_flops {
  lassign [$flop getLocation] x y
  set spare_cut ""
  set spare_distance 1e18
  set chain 0
  foreach links $chains {
    if {[llength $links] < $::env(SCAN_CHAIN_LIMIT)} {
      set position 0
      foreach link $links {
        lassign [[$link getInst] getLocation] link_x link_y
        set distance [expr {abs($x - $link_x) + abs($y - $link_y)}]
        if {$distance < $spare_distance} {
          set spare_cut [list $chain $position $link]
          set spare_distance $distance
        }
        incr position
      }
    }
    incr chain
  }
  if {$spare_cut eq ""} {
    utl::error FLW 1154 "spares: no scan chain takes [$flop getName] within $::env(SCAN_CHAIN_LIMIT) flops"
  }
  lassign $spare_cut chain position spare_successor

  set shift_net [$spare_successor getNet]
  dict set joined [$shift_net getName] 1
  [$flop findITerm SI] connect $shift_net
  set output [odb::dbNet_create $block [$flop getName]_scan]
  [$flop findITerm QN] connect $output
  $spare_successor disconnect
  $spare_successor connect $output
  lappend spare_successors [pin_name $spare_successor]
  lset chains $chain [linsert [lindex $chains $chain] $position [$flop findITerm SI]]
  puts $report "[$flop getName]: chain $chain, position $position, in front of [pin_name $spare_successor]"
}
close $report

foreach inst [concat $spare_cells $spare_clock_buffers] {
  lappend tap_buffers $inst
  dict set new_names [$inst getName] 1
}
utl::info FLW 1155 "spares: [llength $spare_groups] groups, [llength $spare_cells] spare cells,\
  [llength $spare_flops] spare flops with [llength $spare_clock_buffers] clock buffers"
