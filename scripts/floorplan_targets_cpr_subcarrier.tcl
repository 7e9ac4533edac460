# Partition targets, sourced by check_floorplan.tcl

# starting utilization
verdict [expr {abs($utilization - 52.0) <= 2.0}] "utilization 52% +/- 2 (cells, taps and macros over the core)" \
  [format "%.1f%%" $utilization]

# outline
verdict [expr {$die_left == 0 && $die_bottom == 0}] "rectangular outline at the origin" \
  [format "%.3f x %.3f um" $die_width $die_height]

# register files: upright along the west edge, pins facing inward
foreach {pattern half} {*u_trail* north *u_await* south} {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 "one register file $pattern" "[llength $found] found"
    continue
  }
  set inst [lindex $found 0]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set in_half [expr {$half eq "north" ? $middle > ($core_bottom + $core_top) / 2 : $middle < ($core_bottom + $core_top) / 2}]
  verdict [expr {[$inst getOrient] eq "MY" && abs($x0 - $core_left) < 0.01 && $in_half}] \
    "[$inst getName] mirrored on the west core edge, $half half" \
    [format "%s at (%.2f, %.2f)" [$inst getOrient] $x0 $y0]
}

source $project/scripts/pin_targets_cpr_subcarrier.tcl
