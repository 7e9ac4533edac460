# Bad input for the final check: three in ten of the partition's standard
# cells swapped to their SLVT twins
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend cells $inst
  }
}
set wanted [expr {[llength $cells] * 3 / 10}]
set swapped 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL]]
  if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
    $inst swapMaster $twin
    incr swapped
  }
  if {$swapped >= $wanted} {
    break
  }
}
puts "swapped $swapped of [llength $cells] standard cells to SLVT"
write_db $::env(CASE_OUTPUT)
