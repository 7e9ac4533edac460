# Spare cell groups of the top on a final layout

# CHECK_INPUT names the 6_final.odb and SPARES_TABLE the groups and mix
# (eco/snapshot/spares.tsv). SPARES_USED lists spares that a metal fix has
# taken, as instance names; their groups are no longer complete. A miss exits
# with 1, and a check that cannot run, whatever the cause, with 2.
set project [file normalize [file dirname [info script]]/..]
set reach_limit 25.0

if {[catch {
  source $project/scripts/check_procs.tcl
  if {![file readable $::env(CHECK_INPUT)]} {
    error "no database $::env(CHECK_INPUT)"
  }
  read_db $::env(CHECK_INPUT)
  set block [ord::get_db_block]

  # plan
  set planned {}
  set mix [dict create]
  set stream [open $::env(SPARES_TABLE)]
  foreach line [split [read $stream] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "cell"} {
      lassign $fields - kind master count
      dict set mix $kind [list $master $count]
    } elseif {[llength $fields] == 4} {
      lappend planned [lindex $fields 0]
    } else {
      error "unread line in $::env(SPARES_TABLE): $line"
    }
  }
  close $stream
  if {![llength $planned] || ![dict size $mix]} {
    error "$::env(SPARES_TABLE) holds no groups or no mix"
  }
  set used [dict create]
  if {[info exists ::env(SPARES_USED)]} {
    foreach name $::env(SPARES_USED) {
      dict set used $name 1
    }
  }

  # spares in the layout
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index] && [dict exists $mix $kind]} {
      dict lappend found $group [list $kind $inst]
    } elseif {[regexp {^spare_(.+)_tie_(high|low)$} [$inst getName] -> group value]} {
      dict lappend found $group [list tie_$value $inst]
    }
  }
  verdict [expr {[dict size $found] == [llength $planned]}] "[llength $planned] spare groups" \
    "[dict size $found] groups in the layout"

  # each group against the mix
  # A spare is free when it is dont_touch, every signal input is on its
  # group's tie nets and no output drives a load, the flop's scan output
  # aside. A group is complete when every spare of the mix is free.
  set complete {}
  set free_total 0
  set spare_total 0
  foreach group $planned {
    if {![dict exists $found $group]} {
      verdict 0 "group $group complete" "missing"
      continue
    }
    set counts [dict create]
    set problems {}
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    set tie_nets [dict create]
    foreach entry [dict get $found $group] {
      lassign $entry kind inst
      if {[string match tie_* $kind]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set tie_nets [[$iterm getNet] getName] 1
          }
        }
        dict incr counts $kind
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr members
    }
    foreach entry [dict get $found $group] {
      lassign $entry kind inst
      if {[string match tie_* $kind]} {
        continue
      }
      incr spare_total
      lassign [dict get $mix $kind] master
      set free 1
      if {[[$inst getMaster] getName] ne $master} {
        lappend problems "[$inst getName] is [[$inst getMaster] getName]"
        set free 0
      }
      if {![$inst isDoNotTouch]} {
        lappend problems "[$inst getName] not dont_touch"
        set free 0
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {$kind eq "flop" && $pin in {CLK SE SI QN}} {
          if {$net eq "NULL"} {
            lappend problems "[$inst getName]/$pin open"
            set free 0
          }
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
            set free 0
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          set free 0
        }
      }
      if {$free} {
        dict incr counts $kind
        incr free_total
      } elseif {![dict exists $used [$inst getName]]} {
        lappend problems "[$inst getName] not free and not listed as used"
      }
    }
    set short {}
    dict for {kind entry} $mix {
      lassign $entry master count
      set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      if {$have < $count} {
        lappend short "$kind $have of $count"
      }
    }
    foreach kind {tie_high tie_low} {
      if {![dict exists $counts $kind]} {
        lappend short "no $kind"
      }
    }
    if {[llength $problems]} {
      verdict 0 "group $group spares dont_touch, tied and unloaded" [join [lrange $problems 0 4] ", "]
    }
    if {![llength $short]} {
      lappend complete [list $group [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
    } else {
      puts "note  group $group incomplete: [join $short {, }]"
    }
  }
  verdict [expr {$free_total + [dict size $used] == $spare_total}] "every spare free or listed as used" \
    "$free_total free, [dict size $used] used, of $spare_total"

  # reach from the top's registers
  # Every flop of the top itself, the spare flops aside, to the centre of
  # the nearest complete group.
  set worst 0.0
  set worst_name ""
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e18
    foreach group $complete {
      lassign $group name group_x group_y
      set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  if {!$registers} {
    error "no top registers in $::env(CHECK_INPUT)"
  }
  verdict [expr {[llength $complete] > 0 && [um [expr {int(round($worst))}]] <= $reach_limit}] \
    "every top register within $reach_limit um of a complete group" \
    [format "%d registers, %d complete groups, farthest %.1f um (%s)" $registers [llength $complete] [um [expr {int(round($worst))}]] \
      $worst_name]

  # share of the top's own cells
  set own 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      incr own
    }
  }
  puts [format "note  %d spare cells and tie cells in %d groups, %.2f%% of the top's %d own cells" \
    [expr {$spare_total + 2 * [dict size $found]}] [dict size $found] \
    [expr {100.0 * ($spare_total + 2 * [dict size $found]) / $own}] $own]
} message]} {
  puts "ERROR  spare check could not run: $message"
  exit 2
}

puts "spare check: $failures failed"
exit [expr {$failures ? 1 : 0}]
