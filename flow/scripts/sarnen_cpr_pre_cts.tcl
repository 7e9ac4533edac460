# Register files off the macro tree

# The tree builder puts the register files on the partitions' macro tree,
# which clocked them up to 110 ps before the deskew registers that they
# exchange data with (run 06c). Their clock pins are taken off the clock net
# here and joined to the write registers' leaf nets once the tree stands
# (sarnen_cpr_post_cts.tcl).
set block [ord::get_db_block]
set ::register_file_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::register_file_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $::register_file_clocks] register file clock pins taken off the tree"

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, and the tree then pads
# its short branches to match the long ones. The trunks run on M5.
set_wire_rc -clock -layer M5

# clock gates at the centre of their registers
# The placer puts each gate beside its enable logic. The combiner's gate stood
# in the band, 110 um above the root of its own tree, so its clock ran up the
# spine and its gated clock back down again, and its leaves came 450 ps after
# the gate (run 08e). At the centre of its registers the gate heads its branch.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [$iterm getAvgXY] - sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  if {$count == 0} {
    continue
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  utl::info FLW 956 [format "%s moved to its %d registers' centre (%.1f, %.1f)" [$inst getName] $count \
    [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

# fast clock mux
# The mux is the root of the tree and drives both its halves, and in RVT it
# took 100 to 130 ps at the slow corner.
[$block findInst u_clock_mux.u_mux] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]

# clk buffered at its pin
# The chip's driver reached the clock mux at the spine over 118 um of wire,
# with 139 ps of slew, and the mux took 100 ps (run 08e). A buffer at the pin
# drives that wire instead.
set clk_pin [$block findBTerm clk]
set clk_box [$clk_pin getBBox]
set clk_x [expr {[ord::dbu_to_microns [$clk_box xMax]] + 1.0}]
set clk_y [ord::dbu_to_microns [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]]
insert_buffer -net [get_nets clk] -buffer_cell BUFx12f_ASAP7_75t_R -location [list $clk_x $clk_y] \
  -buffer_name clock_input -net_name clock_input_net
detailed_placement
