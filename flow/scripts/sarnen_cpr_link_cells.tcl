# Configuration link registers placed at their pins

# Sourced by sarnen_cpr_regions.tcl ahead of global placement, whose cone_of
# and cell_area it uses.
#
# The configuration inputs arrive 610 ps into the 1,111 ps cycle, measured at
# the mean clock of the port registers, and the registers that take them stood
# near the spine, 85 to 112 um east of the west pins (run 15): the wire and the
# hold buffers along it took the rest of the cycle at SS (-18.0 ps). Each
# link's capture registers, with the logic between its input pins and them,
# are placed here in the rows between the die's edge and the band's outer
# register file, just above the pins: the input buffer at the west end beside
# lane 0's register file, the output buffer, which cfg_out_ready steers, at the
# east end beside lane 3's. The register files' pins face inward, so these
# rows carry none of their wires. The cells stay FIRM through global placement,
# which places the rest around them, and sarnen_cpr_fence_release.tcl makes
# them PLACED again for legalization and repair. Fences were tried first (run
# 16): against the register files' pin faces global routing overflowed, and
# in these rows global placement took 1,577 iterations in place of 903 and
# came out 11% longer in wire.

# cells reached from the ports through logic, up to and including registers
proc forward_cone {ports} {
  set block [ord::get_db_block]
  set reached [dict create]
  set nets {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 966 "configuration link: no port $name"
    }
    lappend nets [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $reached [$inst getName]]} {
        continue
      }
      dict set reached [$inst getName] $inst
      if {[$master isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $reached
}

# the registers that match pattern, and the logic that lies both in their
# D-pin cones and in the ports' forward cone
proc link_members {ports pattern} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    utl::error FLW 967 "configuration link: no register matches $pattern"
  }
  set reached [forward_cone $ports]
  set members {}
  foreach inst [cone_of $registers] {
    if {[[$inst getMaster] isSequential] || [dict exists $reached [$inst getName]]} {
      lappend members $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
}

# Rows between the core's edge and a register file (1 um halo), from the
# band's foot upward, filled in order at the utilization around the cells
# already placed there (taps)
proc place_link_cells {name members macro side} {
  upvar band_bottom band_bottom utilization utilization
  set block [ord::get_db_block]
  set box [[$block findInst $macro] getBBox]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu 1.0]
  if {$side eq "west"} {
    set x_low [$core xMin]
    set x_high [expr {[$box xMin] - $halo}]
  } else {
    set x_low [expr {[$box xMax] + $halo}]
    set x_high [$core xMax]
  }
  set y_low [ord::microns_to_dbu $band_bottom]

  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $y_low && [$row_box xMin] < $x_high && [$row_box xMax] > $x_low} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set inst_box [$inst getBBox]
      if {[$inst_box xMax] > $x_low && [$inst_box xMin] < $x_high && [$inst_box yMax] > $y_low} {
        lappend taken [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
      }
    }
  }

  set queue $members
  set y_top $y_low
  foreach entry $rows {
    if {![llength $queue]} {
      break
    }
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {max([$row_box xMin], $x_low)}]
    set x [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site - 1) / $site) * $site}]
    set end [expr {min([$row_box xMax], $x_high)}]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $end} {
        break
      }
      set clash 0
      foreach other $taken {
        lassign $other left bottom right top
        if {$bottom < [$row_box yMax] && $top > [$row_box yMin] && $left < $x + $width && $right > $x} {
          set x [expr {[$row_box xMin] + (($right - [$row_box xMin] + $site - 1) / $site) * $site}]
          set clash 1
          break
        }
      }
      if {$clash} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      odb::dbIntProperty_create $inst link_cell 1
      lappend taken [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
      set queue [lrange $queue 1 end]
      set y_top [$row_box yMax]
      # the gap that the utilization leaves beside each cell
      set step [expr {int(ceil($width / $utilization / $site)) * $site}]
      incr x $step
    }
  }
  if {[llength $queue]} {
    utl::error FLW 968 "$name: [llength $queue] of [llength $members] cells find no row beside $macro"
  }
  utl::info FLW 965 [format "%s: %d cells, %.1f um2, x %.2f to %.2f, y %.2f to %.2f" $name [llength $members] \
    [cell_area $members] [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] $band_bottom \
    [ord::dbu_to_microns $y_top]]
}

set configuration_inputs {cfg_in_valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend configuration_inputs "cfg_in_data\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend configuration_inputs "cfg_id\[$bit\]"
}
place_link_cells config_input [link_members $configuration_inputs u_config.u_input.*] \
  u_deskew0.u_sram.u_macro west
place_link_cells config_output [link_members {cfg_out_ready} u_config.u_output.*] \
  u_deskew3.u_sram.u_macro east
