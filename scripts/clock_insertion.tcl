# Clock insertion delay of the routed top at one corner: CORNER=slow|typical|fast [FLOW=build/flow]
# [TOP_LEVEL=sarnen_cpr|sarnen_cpr_shrunk] sta -no_splash -threads 1 -exit scripts/clock_insertion.tcl

set corner $::env(CORNER)
set flow [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "build/flow"}]
set level [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "sarnen_cpr"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set process [dict get {slow SS typical TT fast FF} $corner]

# partition view's insertion from its clk pin to its registers, early and late
proc view_insertion {library} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> time]} {
      error "no ${side}_clock_tree_path in $library"
    }
    lappend times $time
  }
  return $times
}

# arrival midway between the early and the late one, counted from the clk port
proc arrival {pin} {
  global port_early port_late
  set early [expr {[get_property $pin arrival_min_rise] - $port_early}]
  set late [expr {[get_property $pin arrival_max_rise] - $port_late}]
  return [expr {($early + $late) / 2.0}]
}

proc spread {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

if {[catch {
  # Liberty of one corner
  suppress_msg 1212
  set kit $flow_home/platforms/asap7/lib/NLDM
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach threshold {RVT LVT SLVT} {
      read_liberty [lindex [lsort [glob $kit/asap7sc7p5t_${family}_${threshold}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty $kit/fakeregfile_128x64.lib
  set partition_view $flow/cpr_subcarrier/views/cpr_subcarrier_$corner.lib
  read_liberty $partition_view

  # routed top
  set results $flow/$level/results/asap7/sarnen_cpr/base
  read_verilog $results/6_final.v
  link_design sarnen_cpr
  read_spef $results/6_final.spef

  # The SDC measures its mean clock arrival only once it is told the tree exists.
  set ::clock_tree_built 1
  read_sdc flow/constraints/sarnen_cpr.func.sdc
  set_propagated_clock [all_clocks]

  # The SDC's BUFx2 drives the port, and STA shows its delay on the port's
  # own edge, so arrivals count from the port net's load, the clock mux.
  set port_load [get_pins -of_objects [get_nets clk] -filter "direction == input"]
  if {[llength $port_load] != 1} {
    error "the clk port should drive one pin, not [llength $port_load]"
  }
  set port_early [get_property $port_load arrival_min_rise]
  set port_late [get_property $port_load arrival_max_rise]
  puts [format "corner %s, %s: BUFx2 at the clk port %.1f to %.1f ps, to %s" $corner $flow $port_early $port_late \
    [get_full_name $port_load]]
  report_net -digits 1 clk

  # sinks by kind
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set kind [get_property [get_cells -of_objects $pin] ref_name]
    if {$kind ni {cpr_subcarrier fakeregfile_128x64}} {
      set kind registers
    }
    dict lappend sinks $kind [arrival $pin]
  }
  puts [format "%-22s %6s %8s %8s %8s" sinks count min mean max]
  foreach kind {registers fakeregfile_128x64 cpr_subcarrier} {
    puts [format "%-22s %6d %8.1f %8.1f %8.1f" $kind {*}[spread [dict get $sinks $kind]]]
  }

  # each partition's clk pin and its registers behind it
  lassign [view_insertion $partition_view] inside_early inside_late
  puts [format "partition view: %.1f to %.1f ps from clk pin to registers" $inside_early $inside_late]
  foreach partition [lsort [lmap cell [get_cells -filter "ref_name == cpr_subcarrier" *] {get_full_name $cell}]] {
    set time [arrival [get_pins $partition/clk]]
    puts [format "%-6s clk pin %6.1f ps, registers %6.1f to %6.1f ps" $partition $time \
      [expr {$time + $inside_early}] [expr {$time + $inside_late}]]
  }
  puts [format "mean arrival of the port budgets (SDC, from the clk port) %.1f ps" \
    [expr {[mean_clock_arrival clk] - ($port_early + $port_late) / 2.0}]]
} message]} {
  puts "clock insertion: could not run: $message"
  exit 1
}
