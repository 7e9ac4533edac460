# Stitch the scan chains in placement order

# The flops are cut into SCAN_CHAINS horizontal bands of equal count, and each
# band is walked as a serpentine of strips from west to east and back. Chain k
# runs from scan_in[k] to scan_out[k]. SDFH has only QN, so every chain inverts.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
set strip [ord::microns_to_dbu 4.32]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 911 "no port $name for the scan chains"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# placed scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total == 0} {
  utl::error FLW 912 "no scan flops to stitch"
}

# bands by y, serpentine by strips
set by_height [lsort -integer -index 2 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $by_height $first $last]
  if {[llength $band] > $limit} {
    utl::error FLW 913 "chain $chain holds [llength $band] flops, over $limit"
  }

  set keyed {}
  set base [lindex $band 0 2]
  foreach entry $band {
    lassign $entry inst x y
    set row [expr {($y - $base) / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $entry 0]
  }

  # The last flop drives scan_out directly, so it must not already drive a port.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $order $index]
    if {[[output_net $candidate] getBTerms] eq ""} {
      break
    }
  }
  set order [concat [lreplace $order $index $index] [list $candidate]]

  # shift path
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
  }

  # chain output replaces the tie on scan_out
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [$tied getBTerms] eq ""} {
    set loads 0
    foreach pin [$tied getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach pin [$tied getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts $report "chain $chain [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  utl::info FLW 914 "Scan chain $chain: [llength $order] flops."
}
close $report
