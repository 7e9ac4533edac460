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
