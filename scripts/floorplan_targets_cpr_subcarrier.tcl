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

# pin sides
pins_on_edge {sym_valid_in sym_data_in*} north
pins_on_edge {out_valid out_data* out_ready} south
pins_on_edge {clk rst adv_in restart_in window_code_in* slicer_level_in* est_in* wsum_out* wsum_full_out
  out_afull} east
set west {}
dict for {name place} $pins {
  if {[lindex $place 0] eq "west"} {
    lappend west $name
  }
}
verdict [expr {![llength $west]}] "no pins on the outer (west) edge" "[llength $west] pins"

# clock at mid-height
lassign [dict get $pins clk] edge x y layer
verdict [expr {abs($y - $die_height / 2) <= 0.5}] "clk at mid-height of the east edge" \
  [format "y = %.3f of %.3f" $y $die_height]
