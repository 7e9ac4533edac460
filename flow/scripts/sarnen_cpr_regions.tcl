# Combiner stages 8 and 9 fenced into the channel and the band, and the
# configuration links' registers at the band's ends

# Stage 8 holds most of the top's logic, and the spine has room only for
# stage 7 and the loop's wires. Each coefficient's stages 8 and 9 form one
# cluster, its registers and the logic that feeds their D pins, which goes to
# a fence in the channel or at the foot of the band, centred on the spine.
# Stage 7 stays at the window-sum pins and the gain loop is left free.
set block [ord::get_db_block]
set partition [[$block findInst u_sc0] getMaster]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]
set crossing_x [expr {$::env(WEST_MARGIN) + $width + $::env(SPINE) / 2}]
set channel_bottom [expr {$::env(SOUTH_MARGIN) + $height}]
set channel_top [expr {$channel_bottom + $::env(CHANNEL)}]
set band_bottom [expr {$channel_top + $height}]
set utilization $::env(FENCE_UTILIZATION)

proc cone_of {seeds} {
  set members [dict create]
  set nets {}
  foreach inst $seeds {
    dict set members [$inst getName] $inst
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      lappend nets [$data getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $members [$inst getName]]} {
        continue
      }
      dict set members [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $members]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Free spans of a strip of rows from x_low to x_high, with the macros that
# stand in the strip cut out together with a 1 um halo
proc free_spans {x_low x_high y_low y_high} {
  global macros
  set spans [list [list $x_low $x_high]]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMax]] <= $y_low || [ord::dbu_to_microns [$box yMin]] >= $y_high} {
      continue
    }
    set cut_low [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}]
    set cut_high [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
    set kept {}
    foreach span $spans {
      lassign $span low high
      if {min($high, $cut_low) > $low} {
        lappend kept [list $low [expr {min($high, $cut_low)}]]
      }
      if {max($low, $cut_high) < $high} {
        lappend kept [list [expr {max($low, $cut_high)}] $high]
      }
    }
    set spans $kept
  }
  return $spans
}

# Fence of a strip of rows, centred on the spine and widened in steps of one
# M5 pitch pair until the clusters fill the fence to the utilization
proc place_fence {name members y_low y_high} {
  upvar crossing_x crossing_x utilization utilization
  set block [ord::get_db_block]
  set area [cell_area $members]
  set half_width 1.0
  while 1 {
    set spans [free_spans [expr {$crossing_x - $half_width}] [expr {$crossing_x + $half_width}] $y_low $y_high]
    set free 0.0
    foreach span $spans {
      set free [expr {$free + ([lindex $span 1] - [lindex $span 0]) * ($y_high - $y_low)}]
    }
    if {$free * $utilization >= $area} {
      break
    }
    set half_width [expr {$half_width + 0.096}]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach span $spans {
    odb::dbBox_create $region [ord::microns_to_dbu [lindex $span 0]] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu [lindex $span 1]] [ord::microns_to_dbu $y_high]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 961 [format "%s: %d cells, %.1f um2, x %.2f to %.2f in %d boxes, y %.2f to %.2f" $name \
    [llength $members] $area [expr {$crossing_x - $half_width}] [expr {$crossing_x + $half_width}] \
    [llength $spans] $y_low $y_high]
}

set ::macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macros $inst
  }
}

# clusters of the coefficients
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_combiner\.g_coeff\\?\[(\d+)\\?\]\.(product_sum|product_carry|coefficient)\\?\[} \
      [$inst getName] -> coefficient]} {
    dict lappend registers $coefficient $inst
  }
}

# A cell that feeds two clusters stays with the first.
set fence_of [dict create]
foreach coefficient [lsort -integer [dict keys $registers]] {
  set fence [expr {$coefficient in $::env(COMBINER_CHANNEL_COEFFS) ? "channel" : "band"}]
  foreach inst [cone_of [dict get $registers $coefficient]] {
    if {![dict exists $fence_of $inst]} {
      dict set fence_of $inst $fence
    }
  }
}
set channel_members [dict keys [dict filter $fence_of value channel]]
set band_members [dict keys [dict filter $fence_of value band]]

# rows of the channel and of the band's lowest BAND_FENCE_HEIGHT
set channel_rows {}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [ord::dbu_to_microns [$box yMin]]
  set row_top [ord::dbu_to_microns [$box yMax]]
  if {$row_bottom >= $channel_bottom && $row_top <= $channel_top} {
    lappend channel_rows $row_bottom $row_top
  }
  if {$row_bottom >= $band_bottom && $row_top <= $band_bottom + 1.0 + $::env(BAND_FENCE_HEIGHT)} {
    lappend band_rows $row_bottom $row_top
  }
}
if {[llength $channel_members]} {
  place_fence channel_fence $channel_members [tcl::mathfunc::min {*}$channel_rows] \
    [tcl::mathfunc::max {*}$channel_rows]
}
if {[llength $band_members]} {
  place_fence band_fence $band_members [tcl::mathfunc::min {*}$band_rows] [tcl::mathfunc::max {*}$band_rows]
}

# Configuration link registers at their pins

# The configuration inputs arrive 610 ps into the 1,111 ps cycle, measured at
# the mean clock of the port registers, and the registers that take them stood
# near the spine, 85 to 112 um east of the west pins (run 15): the wire and the
# hold buffers along it took the rest of the cycle at SS (-18.0 ps). Each
# link's capture registers, with the logic between its input pins and them,
# go to a fence in the rows between the die's edge and the band's outer
# register file, just above the pins: the input buffer at the west end beside
# lane 0's register file, the output buffer, which cfg_out_ready steers, at the
# east end beside lane 3's. The register files' pins face inward, so these
# rows carry none of their wires; a first try that put the fences against the
# pin faces overflowed in global routing. The logic behind the registers
# stays free, since it has the whole cycle.
proc forward_cone {ports} {
  set block [ord::get_db_block]
  set reached [dict create]
  set nets {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 966 "configuration fence: no port $name"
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

proc link_members {ports pattern} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    utl::error FLW 967 "configuration fence: no register matches $pattern"
  }
  set reached [forward_cone $ports]
  set members {}
  foreach inst [cone_of $registers] {
    if {[[$inst getMaster] isSequential] || [dict exists $reached [$inst getName]]} {
      lappend members $inst
    }
  }
  return $members
}

# Fence between the core's edge and a register file (1 um halo), from the
# band's foot upward one row at a time until the members fill it to the
# utilization
proc place_link_fence {name members macro side} {
  upvar band_bottom band_bottom utilization utilization
  set block [ord::get_db_block]
  set box [[$block findInst $macro] getBBox]
  set core [$block getCoreArea]
  if {$side eq "west"} {
    set x_low [ord::dbu_to_microns [$core xMin]]
    set x_high [ord::dbu_to_microns [$box xMin]]
  } else {
    set x_low [ord::dbu_to_microns [$box xMax]]
    set x_high [ord::dbu_to_microns [$core xMax]]
  }
  set area [cell_area $members]
  set y_low $band_bottom
  set y_high [expr {$y_low + 1.0}]
  while 1 {
    set spans [free_spans $x_low $x_high $y_low $y_high]
    set free 0.0
    foreach span $spans {
      set free [expr {$free + ([lindex $span 1] - [lindex $span 0]) * ($y_high - $y_low)}]
    }
    if {$free * $utilization >= $area} {
      break
    }
    if {$y_high > [ord::dbu_to_microns [$box yMax]]} {
      utl::error FLW 968 "$name: $area um2 do not fit beside $macro"
    }
    set y_high [expr {$y_high + 0.27}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach span $spans {
    odb::dbBox_create $region [ord::microns_to_dbu [lindex $span 0]] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu [lindex $span 1]] [ord::microns_to_dbu $y_high]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 965 [format "%s: %d cells, %.1f um2, x %.2f to %.2f, y %.2f to %.2f" $name [llength $members] \
    $area [lindex $spans 0 0] [lindex $spans end 1] $y_low $y_high]
}

set configuration_inputs {cfg_in_valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend configuration_inputs "cfg_in_data\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend configuration_inputs "cfg_id\[$bit\]"
}
place_link_fence config_input_fence [link_members $configuration_inputs u_config.u_input.*] \
  u_deskew0.u_sram.u_macro west
place_link_fence config_output_fence [link_members {cfg_out_ready} u_config.u_output.*] \
  u_deskew3.u_sram.u_macro east

source $::env(FLOW_SCRIPTS)/sarnen_cpr_clock_root.tcl
