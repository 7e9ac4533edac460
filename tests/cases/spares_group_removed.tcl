# Bad input for the spare check: the tapeout revision without the spare group band_3
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_band_3_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $::env(CASE_OUTPUT)
