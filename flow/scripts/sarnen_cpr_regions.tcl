# Combiner stages 8 and 9 fenced into the channel and the band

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

source $::env(FLOW_SCRIPTS)/sarnen_cpr_clock_root.tcl
