# Swap every plain flop for its scan twin

# scan_replace fails on ASAP7, so the swap is done in the database. A DFFHQNxN
# becomes an SDFHxN of the same threshold voltage, keeping its name and its
# CLK, D and QN nets. SE goes to scan_en and SI stays open until the chains are
# stitched after global placement. Asynchronous-reset flops (the reset
# synchronizer) have no scan twin and stay out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net in [$block getName]"
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $old_master -> drive flavor]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# chain capacity
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
utl::info FLW 902 "Scan swap: $swapped flops to SDFH, $chains chains of at most $limit."
if {$swapped > $chains * $limit} {
  utl::error FLW 903 "$swapped scan flops do not fit in $chains chains of $limit"
}
