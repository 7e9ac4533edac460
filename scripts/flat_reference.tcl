# The port budgets' reference register in the flat session, against the top's own registers
#
# Diagnosis, not a check: it prints which register clock pin the SDC's
# at_mean_arrival took as the input and output delays' reference when both
# levels are linked flat, its early and late arrival, and the same for the
# pins named in FLAT_PINS (for example sign-off's reference at the top and a
# port register). Setup reads the reference's late arrival, so a reference
# with a wider early-to-late spread moves every port budget later.

if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]
  lassign [::clock_arrival::measure clk] name pins means
  dict for {scene time} $means {
    puts [format "mean clock arrival over %d registers (%s): %.1f ps" [dict size $pins] $scene [sta::time_sta_ui $time]]
  }
  set names [array names ::clock_arrival::chosen]
  if {![llength $names]} {
    error "the SDC chose no reference pin"
  }
  set rows {}
  foreach key $names {
    lappend rows [list "reference [lindex [split $key ,] 1]" $::clock_arrival::chosen($key)]
  }
  if {[info exists ::env(FLAT_PINS)]} {
    foreach pin_name $::env(FLAT_PINS) {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        error "no pin $pin_name"
      }
      lappend rows [list $pin_name $pin]
    }
  }
  puts [format "%-60s %9s %9s %9s %9s" pin early late midway spread]
  foreach row $rows {
    lassign $row label pin
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at $label"
    }
    puts [format "%-60s %9.1f %9.1f %9.1f %9.1f" $label $early $late [expr {($early + $late) / 2.0}] \
      [expr {$late - $early}]]
  }
} message]} {
  puts "flat reference: could not run: $message"
  exit 2
}
