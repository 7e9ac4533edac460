# Constraints and supplies of a placed stage

# Run through the flow's environment with CORNERS=slow and CHECK_STAGE set.
# The committed SDC is read as written, between marker lines, so that the
# caller can count the names in it that match nothing. Then every endpoint
# must be constrained and every supply pin joined to its grid.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

puts "=== constraints begin"
read_sdc $::env(SDC_FILE)
puts "=== constraints end"

set failures 0

# unconstrained endpoints
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained 0
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
    set unconstrained $count
  }
}
close $stream
puts "[expr {$unconstrained ? "FAIL" : "pass"}]  unconstrained endpoints: $unconstrained (see $report)"
incr failures [expr {$unconstrained > 0}]

# supply pins
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
puts "[expr {[llength $loose] ? "FAIL" : "pass"}]  supply pins off their nets: [llength $loose] [lrange $loose 0 4]"
incr failures [expr {[llength $loose] > 0}]

foreach supply {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $supply} message]}]
  puts "[expr {$ok ? "pass" : "FAIL"}]  $supply grid in one piece with its pins[expr {$ok ? "" : ": $message"}]"
  incr failures [expr {!$ok}]
}

# threshold-voltage share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor] && ![string match TAPCELL* $master]} {
    incr cells
    incr slvt [expr {$flavor eq "SL"}]
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "%s  SLVT cells at most 25%%: %d of %d (%.1f%%)" [expr {$share <= 25.0 ? "pass" : "FAIL"}] $slvt $cells $share]
incr failures [expr {$share > 25.0}]

puts "placed check: $failures failed"
exit [expr {$failures ? 1 : 0}]
