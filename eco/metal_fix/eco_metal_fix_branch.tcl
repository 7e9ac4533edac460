# Metal fix: each new pin of a net that keeps its wire on V4 and above becomes a branch net of its own
#
# The branch runs from the pin to a port on the kept wire's nearest M2 to M4
# segment (6_metal_fix_branches.txt), and hold_wires.py joins it to the net
# after routing. Its guides come from the incremental global route, on M2 to
# M4 as in the edit session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_metal_fix_edit.odb 6_metal_fix_start.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M5-M7 1.0
global_route -start_incremental

set stream [open $::env(RESULTS_DIR)/6_metal_fix_branches.txt]
set count 0
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] target pin layer x1 y1 x2 y2
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $target} {
    utl::error FLW 1240 "metal fix: $pin is not on $target"
  }
  set branch [odb::dbNet_create $block "metal_fix.branch_$count"]
  set inst [$iterm getInst]
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $branch
  $inst setDoNotTouch $untouchable
  set port [odb::dbBTerm_create $branch "metal_fix.branch_$count:$target"]
  $port setIoType INPUT
  set shape [odb::dbBPin_create $port]
  odb::dbBox_create $shape [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $shape setPlacementStatus FIRM
  utl::info FLW 1241 "metal fix: branch $count from $pin to $target on $layer"
  incr count
}
close $stream

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/6_metal_fix_branch.odb
