# Procedures of the ECO stages on the routed database (eco.tcl, skew.tcl)

# Extraction runs in a session of its own on the written database. In this
# session it would first order every wire again, which drops the router's
# patches (16,864 M2 minimum-area markers in run 08c) on the nets that the
# next pass keeps.
proc extract {odb spef} {
  set commands [join [list \
    "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"] "\n"]
  flush stdout
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) << $commands >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[$net getTermCount] > 1} {
      incr count
    }
  }
  return $count
}

# The router can stop with DRT-1231 (a pin without access point) on a net
# that kept its wires beside a new cell. The wires of every net it names are
# taken out and the route runs again. So are those of every net that the
# stopped call set out to route: in run 15's shrunk top the router stopped in
# its second iteration, and the call after it met 971 markers on wires of the
# first call's iterations that it never tried to mend, for 62 iterations.
proc route {block pass} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$pass.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
  set open_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [$net getTermCount] > 1} {
      lappend open_nets $net
    }
  }
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [drt::detailed_route_num_drvs]
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$pins eq ""} {
      error $message
    }
    set nets 0
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        incr nets [destroy_wire [$iterm getNet]]
      }
    }
    set again 0
    foreach net $open_nets {
      incr again [destroy_wire $net]
    }
    utl::info FLW 983 "ECO pass $pass: $nets nets without pin access taken out, and $again routed by the\
      stopped call, routing again"
    # In a session where the router has stopped, its later calls kept the
    # shrunk top at 971 markers whatever was routed again (runs 15 to 17), so
    # eco.tcl routes on in new sessions (flow/scripts/eco_route.tcl).
    if {[info exists ::route_in_new_session] && $::route_in_new_session} {
      orfs_write_db $::env(RESULTS_DIR)/6_eco_route_in.odb
      lassign [route_elsewhere 6_eco_route_in.odb 6_eco_route_out.odb 0 \
        $::env(REPORTS_DIR)/eco_route_drc_$pass.rpt] markers routed
      set ::routed_elsewhere 6_eco_route_out.odb
      set ::routed_elsewhere_complete $routed
      return $markers
    }
  }
  error "ECO pass $pass: the router kept losing pin access"
}

# A detailed route in a new session, repeated while the router stops on pins
# without access. Returns the markers and whether every net is routed.
proc route_elsewhere {in out fresh report} {
  for {set session 1} {$session <= 4} {incr session} {
    set ::env(ECO_ROUTE_IN) $in
    set ::env(ECO_ROUTE_OUT) $out
    set ::env(ECO_ROUTE_FRESH) $fresh
    set ::env(ECO_ROUTE_DRC) $report
    file delete -force $::env(RESULTS_DIR)/$out.markers
    flush stdout
    set status 0
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
          $::env(FLOW_SCRIPTS)/eco_route.tcl >@ stdout 2>@ stderr} message options]} {
      set code [lindex [dict get $options -errorcode] 0]
      if {$code eq "CHILDSTATUS"} {
        set status [lindex [dict get $options -errorcode] 2]
      } else {
        error "eco_route: $message"
      }
    }
    if {$status == 3} {
      # pins without access: their nets are out, and the route runs again
      set fresh 0
      continue
    }
    if {$status != 0} {
      error "eco_route: exit status $status"
    }
    set stream [open $::env(RESULTS_DIR)/$out.markers]
    set line [read $stream]
    close $stream
    if {![regexp {markers (\d+) routed (\d+)} $line -> markers routed]} {
      error "eco_route: no result in $out.markers"
    }
    return [list $markers $routed]
  }
  error "eco_route: the router kept losing pin access in new sessions"
}

# signal nets that the router's markers name
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set stream [open $report]
  foreach {line name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    if {$name ni $nets && $name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  close $stream
  return $nets
}
