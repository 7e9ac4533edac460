# Partition pin targets, shared by the floorplan and final checks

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
