# Procedures of the snapshot ECO's layout stage (eco_snapshot.tcl, eco_snapshot_timing.tcl)

# patch netlist
# Reads the flat gate-level module that Yosys writes: port and wire
# declarations and cell instances whose pins each take one bit. A net bit is
# named as in the netlist (an escaped name loses its backslash, a bus bit keeps
# its index), and an assign joins two bits into one net. Anything else stops
# the stage, so that no part of the patch is dropped unseen.
proc read_patch {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\(\*.*?\*\)} $text " " text
  regsub -all {//[^\n]*} $text " " text
  set tokens [regexp -all -inline {\\\S+|[0-9]+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+|[()\[\]:;,.=#{}]} $text]

  set patch [dict create module "" ports {} directions {} cells {} aliases {}]
  set at 0
  set count [llength $tokens]
  while {$at < $count} {
    set token [lindex $tokens $at]
    switch -- $token {
      module {
        dict set patch module [lindex $tokens [expr {$at + 1}]]
        set at [expr {[lsearch -start $at $tokens ";"] + 1}]
      }
      endmodule {
        incr at
      }
      input - output - inout - wire {
        if {$token eq "inout"} {
          error "patch netlist: inout port at token $at"
        }
        incr at
        set bits {}
        if {[lindex $tokens $at] eq "\["} {
          set high [lindex $tokens [expr {$at + 1}]]
          set low [lindex $tokens [expr {$at + 3}]]
          incr at 5
          set step [expr {$high >= $low ? -1 : 1}]
          for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            lappend bits "\[$bit\]"
          }
        } else {
          set bits [list ""]
        }
        while {[lindex $tokens $at] ne ";"} {
          set name [string trimleft [lindex $tokens $at] "\\"]
          if {$token ne "wire"} {
            foreach bit $bits {
              dict lappend patch ports $name$bit
              dict set patch directions $name$bit $token
            }
          }
          incr at
          if {[lindex $tokens $at] eq ","} {
            incr at
          }
        }
        incr at
      }
      assign {
        lassign [patch_bit $tokens [expr {$at + 1}]] left at
        if {[lindex $tokens $at] ne "="} {
          error "patch netlist: assign without '=' at token $at"
        }
        lassign [patch_bit $tokens [expr {$at + 1}]] right at
        dict lappend patch aliases [list $left $right]
        incr at
      }
      default {
        # cell instance
        set master $token
        set name [string trimleft [lindex $tokens [expr {$at + 1}]] "\\"]
        incr at 2
        if {[lindex $tokens $at] ne "("} {
          error "patch netlist: '$master $name' is no cell instance"
        }
        incr at
        set pins {}
        while {[lindex $tokens $at] ne ")"} {
          if {[lindex $tokens $at] ne "."} {
            error "patch netlist: $name connects by position"
          }
          set pin [lindex $tokens [expr {$at + 1}]]
          incr at 3
          if {[lindex $tokens $at] ne ")"} {
            lassign [patch_bit $tokens $at] bit at
            lappend pins $pin $bit
          }
          incr at
          if {[lindex $tokens $at] eq ","} {
            incr at
          }
        }
        incr at 2
        dict lappend patch cells [list $name $master $pins]
      }
    }
  }
  return $patch
}

# one net bit at a token; returns the bit and the next token
proc patch_bit {tokens at} {
  set token [lindex $tokens $at]
  if {[string match {*'*} $token] || $token eq "\{"} {
    error "patch netlist: constant or concatenation '$token' on a pin, tie cells are expected"
  }
  set name [string trimleft $token "\\"]
  incr at
  if {[lindex $tokens $at] eq "\["} {
    append name "\[[lindex $tokens [expr {$at + 1}]]\]"
    incr at 3
  }
  return [list $name $at]
}

# Brackets inside a flat name are escaped in the database, as read_verilog
# stores the escaped names of the netlist.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# registers by their RTL name
# The tap map names a register without the cell suffix that synthesis gave it
# ($_DFF_P_ and the like).
proc register_index {block} {
  set index [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set index $name $inst
    set cut [string first {$} $name]
    if {$cut > 0} {
      dict lappend index [string range $name 0 [expr {$cut - 1}]] $inst
    }
  }
  return $index
}

proc register_iterm {index object} {
  set cut [string last / $object]
  set register [db_name [string range $object 0 [expr {$cut - 1}]]]
  set pin [string range $object [expr {$cut + 1}] end]
  if {![dict exists $index $register] || [llength [dict get $index $register]] != 1} {
    error "tap map: no single instance named $register"
  }
  set iterm [[dict get $index $register] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "tap map: $register has no pin $pin"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm clk] ne "NULL"}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock leaves whose driver chain reaches the clk port through buffers and
# the scan clock mux alone. A chain through an ICG is gated and left out.
proc ungated_leaves {block} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set ungated 1
    set upper $net
    for {set level 0} {$level < 40} {incr level} {
      if {[llength [$upper getBTerms]]} {
        break
      }
      set driver [net_driver $upper]
      if {$driver eq ""} {
        set ungated 0
        break
      }
      set cell [[$driver getInst] getMaster]
      if {[string match ICG* [$cell getName]]} {
        set ungated 0
        break
      }
      set input ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
            break
          }
        }
      }
      if {$input eq ""} {
        set ungated 0
        break
      }
      set upper [$input getNet]
    }
    dict set leaves [$net getName] $ungated
  }
  return $leaves
}

# start state
# Each instance's master, place, orientation and connections, and each
# net's wire as its raw opcodes and data.
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}

proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set data {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

proc write_start_state {block path} {
  set stream [open $path w]
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      puts $stream [list instance [$inst getName] [instance_state $inst]]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $stream [list net [$net getName] [wire_state $net]]
    }
  }
  close $stream
}

# extraction in an OpenROAD session of its own, as eco.tcl extracts
proc extract_layout {odb spef} {
  set commands [join [list \
    "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"] "\n"]
  flush stdout
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) << $commands >@ stdout 2>@ stderr
}

# Fill the free sites of the given rows with fill cells of the threshold
# voltage of the cell on their left, widest first. filler_placement takes fill
# cells already placed for free sites, so it cannot fill around kept fill.
proc fill_rows {block row_ys masters prefix} {
  set db [ord::get_db]
  set wanted [dict create]
  foreach y $row_ys {
    dict set wanted $y {}
  }
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {[dict exists $wanted $y]} {
      dict lappend rows $y $row
    }
  }
  set height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$height yMax] - [$height yMin]}]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $rows $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
      }
    }
  }
  set by_width {}
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master ne "NULL" && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
      lappend by_width [list $master [$master getWidth] $flavor]
    }
  }
  set by_width [lsort -integer -decreasing -index 1 $by_width]
  set added 0
  dict for {y row_list} $rows {
    foreach row $row_list {
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] row_x
      set row_end [expr {$row_x + $site * [$row getSiteCount]}]
      set spans {}
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {[lindex $span 1] > $row_x && [lindex $span 0] < $row_end} {
            lappend spans $span
          }
        }
      }
      set spans [lsort -integer -index 0 $spans]
      set x $row_x
      set flavor R
      lappend spans [list $row_end $row_end ""]
      foreach span $spans {
        lassign $span start end master_name
        while {$x < $start} {
          set placed 0
          foreach entry $by_width {
            lassign $entry master width fill_flavor
            if {$fill_flavor eq $flavor && $x + $width <= $start} {
              set inst [odb::dbInst_create $block $master "$prefix${y}_$x"]
              $inst setOrient [$row getOrient]
              $inst setLocation $x $y
              $inst setPlacementStatus PLACED
              incr x $width
              incr added
              set placed 1
              break
            }
          }
          if {!$placed} {
            break
          }
        }
        set x [expr {max($x, $end)}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> cell_flavor]} {
          set flavor $cell_flavor
        }
      }
    }
  }
  return $added
}

# The detailed placer, and repair_timing through it, move fill cells as if
# they were logic, so all fill comes out before either runs. Returns the fill
# cells for legalize_new_cells.
proc take_out_fill {block} {
  set fill {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $fill
}

# Legalize the new cells between locked start cells, and put back the fill
# that no new cell overlaps under its own name. New fill is named by the
# prefix and its place, so that a run repeats byte for byte. Returns the
# start cells moved, the largest move, and the fill removed and added.
proc legalize_new_cells {block new_names fill prefix} {
  set db [ord::get_db]
  set locked {}
  set before [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  # Two free sites on each side of a new cell spread the patch over more of
  # the whitespace, so that its pins are not packed into the spine's gaps.
  set new_cells [get_cells [dict keys $new_names]]
  set_placement_padding -instances $new_cells -left 2 -right 2
  detailed_placement
  set_placement_padding -instances $new_cells -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  set moved_most 0
  foreach inst $locked {
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > 0} {
      incr moved
      set moved_most [expr {max($moved_most, $distance)}]
    }
  }

  # kept fill
  set new_rows [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  foreach entry $fill {
    lassign $entry name master_name location orient status
    set master [$db findMaster $master_name]
    lassign $location x y
    set right [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $new_rows $y]} {
      foreach span [dict get $new_rows $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set overlap 1
          break
        }
      }
    }
    if {!$overlap} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr restored
    }
  }
  set added [fill_rows $block [dict keys $new_rows] $::env(FILL_CELLS) $prefix]
  connect_supplies
  check_placement -verbose
  list $moved [ord::dbu_to_microns $moved_most] [expr {[llength $fill] - $restored}] $added
}

# Route the nets whose pins changed. The incremental global route ends, the
# touched nets lose their wires, and the detailed router runs in a session of
# its own (eco_snapshot_route.tcl) on the written database. The flow's ECO of
# this layout stalled at 971 markers in its own session and came to none in a
# new one, and here a route in the session of the edits was still at 268
# markers after ten iterations.
# Returns the markers; the routed database is RESULTS_DIR/$out.
proc route_touched {block touched in out label} {
  set resistance_aware {}
  if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    set resistance_aware -resistance_aware
  }
  global_route -end_incremental {*}$resistance_aware
  foreach net $touched {
    destroy_wire $net
  }
  orfs_write_db $::env(RESULTS_DIR)/$in
  set ::env(SNAPSHOT_ROUTE_IN) $in
  set ::env(SNAPSHOT_ROUTE_OUT) $out
  set ::env(SNAPSHOT_ROUTE_DRC) $::env(REPORTS_DIR)/eco_route_drc_$label.rpt
  file delete -force $::env(RESULTS_DIR)/$out.markers
  flush stdout
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/eco/snapshot/eco_snapshot_route.tcl >@ stdout 2>@ stderr
  set stream [open $::env(RESULTS_DIR)/$out.markers]
  set line [read $stream]
  close $stream
  if {![regexp {markers (\d+) routed (\d+)} $line -> markers routed]} {
    utl::error FLW 1140 "snapshot: no result from the routing session"
  }

  # A route that ends with markers is taken up again in a new session, on
  # the nets they name: the repair's route of run 24 stayed at one spacing
  # marker beside a partition for its last 40 iterations.
  for {set retry 1} {$markers > 0 && $retry <= 2} {incr retry} {
    file copy -force $::env(SNAPSHOT_ROUTE_DRC) $::env(REPORTS_DIR)/eco_route_drc_${label}_$retry.rpt
    set ::env(SNAPSHOT_ROUTE_IN) $out
    set ::env(SNAPSHOT_ROUTE_RETAKE) $::env(REPORTS_DIR)/eco_route_drc_${label}_$retry.rpt
    file delete -force $::env(RESULTS_DIR)/$out.markers
    flush stdout
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      $::env(PROJECT_ROOT)/eco/snapshot/eco_snapshot_route.tcl >@ stdout 2>@ stderr
    unset ::env(SNAPSHOT_ROUTE_RETAKE)
    set stream [open $::env(RESULTS_DIR)/$out.markers]
    set line [read $stream]
    close $stream
    if {![regexp {markers (\d+) routed (\d+)} $line -> markers routed]} {
      utl::error FLW 1140 "snapshot: no result from the routing session"
    }
  }
  if {!$routed} {
    utl::error FLW 1125 "snapshot: nets left unrouted"
  }
  return $markers
}

# the ECO's cone
# The endpoints' fan-in and the new cells' fan-out through combinational
# cells, up to registers, blocks and ports. Clock nets are not followed.
proc cone_instances {block endpoints new_names} {
  set cone [dict create]
  dict for {name -} $new_names {
    dict set cone $name 1
  }
  set queue $endpoints
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set inst [$iterm getInst]
    dict set cone [$inst getName] 1
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [is_sequential [$driver getInst]] || [dict exists $seen [[$driver getInst] getName]]} {
      continue
    }
    dict set seen [[$driver getInst] getName] 1
    dict set cone [[$driver getInst] getName] 1
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend queue $input
      }
    }
  }
  set queue {}
  dict for {name -} $new_names {
    lappend queue [$block findInst $name]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && ![is_sequential $other]} {
          dict set cone [$other getName] 1
          lappend queue $other
        }
      }
    }
  }
  return $cone
}

# start instances outside the cone and start nets outside it and the joined
# nets as they were; returns the failures and the start nets whose wires
# changed
proc kept_failures {block state_file cone exempt_nets} {
  set failures {}
  set rerouted 0
  set stream [open $state_file]
  while {[gets $stream line] >= 0} {
    lassign $line kind name state
    if {$kind eq "instance"} {
      if {[dict exists $cone $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend failures "instance $name was removed"
      } elseif {[instance_state $inst] ne $state} {
        lappend failures "instance $name changed: $state -> [instance_state $inst]"
      }
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        if {![dict exists $exempt_nets $name]} {
          lappend failures "net $name was removed"
        }
        continue
      }
      if {[wire_state $net] ne $state} {
        incr rerouted
        if {![dict exists $exempt_nets $name]} {
          lappend failures "net $name lost its wires"
        }
      }
    }
  }
  close $stream
  list $failures $rerouted
}

# The outline change's database keeps no global connection rules, so cells
# created here reach the rails only with the top's own rules given again.
# The cone's repair holds every other net with dont_touch, the rails too, and
# global_connect skips such nets.
proc connect_supplies {} {
  foreach name {VDD VSS} {
    [[ord::get_db_block] findNet $name] setDoNotTouch 0
  }
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

