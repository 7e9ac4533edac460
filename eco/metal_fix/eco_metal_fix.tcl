# Metal fix on the tapeout revision's routed database: patch cells onto spares, revision bits, guides

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_metal_fix_start.odb 6_metal_fix_start.sdc
source $::env(PROJECT_ROOT)/eco/snapshot/eco_snapshot_procs.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# inputs
set patch [read_patch $::env(METAL_FIX_PATCH)]
set taps [dict create]
set stream [open $::env(METAL_FIX_TAPS)]
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] port kind object
  if {![dict exists [dict get $patch directions] $port]} {
    utl::error FLW 1201 "metal fix: tap map row $port is no port of the patch"
  }
  dict set taps $port [list $kind $object]
}
close $stream
foreach port [dict get $patch ports] {
  if {![dict exists $taps $port]} {
    utl::error FLW 1202 "metal fix: port $port of the patch has no row in the tap map"
  }
}
set aliases [dict create]
foreach pair [dict get $patch aliases] {
  dict set aliases [lindex $pair 0] [lindex $pair 1]
}
proc patch_net {bit} {
  global aliases
  while {[dict exists $aliases $bit]} {
    set bit [dict get $aliases $bit]
  }
  return $bit
}

write_start_state $block $results/6_metal_fix_start.state
set instances_before [open $results/6_metal_fix_start.instances w]
foreach inst [$block getInsts] {
  puts $instances_before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
close $instances_before

# The new branches use M2 to M4 alone. The global router needs every pin
# below its top layer, and the partitions' pins are on M5 and above, so its
# layers stay and M5 to M7 are given no capacity instead.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M5-M7 1.0
global_route -start_incremental

# ports onto the layout's nets
# A cut is made at the input pin of the cell that drives the named net, a
# buffer, so that the net's own loads keep their wires.
# whether the named net lies behind this one through buffers and inverters
proc follows {net name depth} {
  if {[$net getName] eq $name} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [follows [$output getNet] $name [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set index [register_index $block]
set nets [dict create]
set anchors [dict create]
set joined [dict create]
set cuts {}
dict for {port row} $taps {
  lassign $row kind object
  set bit [patch_net $port]
  switch -- $kind {
    net {
      set iterm [register_iterm $index $object]
      set net [$iterm getNet]
      dict set nets $bit $net
      dict set joined [$net getName] 1
      dict lappend anchors $bit [lrange [$iterm getAvgXY] 1 2]
    }
    follower {
      # a net behind the register pin through buffers and inverters, with
      # an odd or even count of inverters on the way
      lassign $object pin_object name parity
      set net [[register_iterm $index $pin_object] getNet]
      set inversions 0
      set found 0
      for {set step 0} {$step < 8 && !$found} {incr step} {
        if {[$net getName] eq $name} {
          set found 1
          break
        }
        set next ""
        foreach iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL" && [follows [$output getNet] $name 8]} {
              set next [$output getNet]
              incr inversions [string match INV* $master]
              break
            }
          }
        }
        if {$next eq ""} {
          break
        }
        set net $next
      }
      if {!$found || ($parity eq "odd") != ($inversions % 2 == 1)} {
        utl::error FLW 1212 "metal fix: $name is not reached from $pin_object through $parity inverters"
      }
      dict set nets $bit $net
      dict set joined [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict lappend anchors $bit [lrange [$iterm getAvgXY] 1 2]
        }
      }
    }
    cut_input - cut_output {
      set named [$block findNet $object]
      if {$named eq "NULL"} {
        utl::error FLW 1203 "metal fix: no net $object for $port"
      }
      set driver [net_driver $named]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 1204 "metal fix: the driver of $object is no buffer"
      }
      set input [[$driver getInst] findITerm A]
      dict lappend anchors $bit [lrange [$input getAvgXY] 1 2]
      if {$kind eq "cut_input"} {
        set net [$input getNet]
        dict set nets $bit $net
        dict set joined [$net getName] 1
      } else {
        set net [odb::dbNet_create $block "metal_fix.$port"]
        dict set nets $bit $net
        lappend cuts [list $input $net]
      }
    }
    default {
      utl::error FLW 1205 "metal fix: tap map kind $kind of $port is unknown"
    }
  }
}

# free spares
# A spare is free when every signal input is on its group's tie nets and no
# output drives a load.
proc spare_is_free {inst} {
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  set ties [list spare_${group}_low spare_${group}_high]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ni $ties} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [spare_is_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# patch cells onto spares
# Cells with a layout pin on their nets go first, each to the free spare of
# its master nearest to those pins. The others take the nearest spare to the
# cells already placed beside them.
set todo [dict get $patch cells]
set placed [dict create]
set mapping {}
while {[llength $todo]} {
  set best_index -1
  set best_points {}
  set index_at 0
  foreach cell $todo {
    lassign $cell name master pins
    set points {}
    foreach {pin bit} $pins {
      set bit [patch_net $bit]
      if {[dict exists $anchors $bit]} {
        lappend points {*}[dict get $anchors $bit]
      }
    }
    if {[llength $points] > [llength $best_points] || $best_index < 0} {
      set best_index $index_at
      set best_points $points
    }
    incr index_at
  }
  set cell [lindex $todo $best_index]
  set todo [lreplace $todo $best_index $best_index]
  lassign $cell name master pins
  if {![llength $best_points]} {
    utl::error FLW 1206 "metal fix: patch cell $name reaches no layout pin"
  }
  set x 0.0
  set y 0.0
  foreach point $best_points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $best_points]}]
  set y [expr {$y / [llength $best_points]}]
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    utl::error FLW 1207 "metal fix: no free spare $master for $name"
  }
  set spare ""
  set best_distance 1e18
  foreach candidate [dict get $free $master] {
    set box [$candidate getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set spare $candidate
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
  lappend mapping [list $name $spare]

  # A spare is dont_touch, which also bars changes to its connections.
  $spare setDoNotTouch 0
  foreach {pin bit} $pins {
    set bit [patch_net $bit]
    if {![dict exists $nets $bit]} {
      dict set nets $bit [odb::dbNet_create $block [db_name "metal_fix.$bit"]]
    }
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set joined [$old getName] 1
      $iterm disconnect
    }
    $iterm connect [dict get $nets $bit]
    dict lappend anchors $bit [lrange [$iterm getAvgXY] 1 2]
  }
  $spare setDoNotTouch 1
  utl::info FLW 1208 [format "metal fix: %s (%s) on %s, %.1f um from its pins" $name $master [$spare getName] \
    [ord::dbu_to_microns [expr {int($best_distance)}]]]
}
foreach pair $cuts {
  lassign $pair iterm net
  set old [$iterm getNet]
  dict set joined [$old getName] 1
  $iterm disconnect
  $iterm connect $net
}

# revision bits
# Each bit whose tie cell differs from the revision's value moves its loads
# to the tie cell of the other value beside it.
set revision $::env(METAL_FIX_REVISION)
set flipped {}
for {set bit 0} {$bit < 4} {incr bit} {
  set stem "u_snapshot.u_revision.g_bit\\\[$bit\\\]"
  set high [$block findInst $stem.u_high]
  set low [$block findInst $stem.u_low]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 1209 "metal fix: no tie pair for revision bit $bit"
  }
  set high_net [[$high findITerm H] getNet]
  set low_net [[$low findITerm L] getNet]
  set want [expr {($revision >> $bit) & 1}]
  set from [expr {$want ? $low_net : $high_net}]
  set to [expr {$want ? $high_net : $low_net}]
  set loads {}
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
  }
  dict set joined [$from getName] 1
  dict set joined [$to getName] 1
  lappend flipped "bit $bit to $want ([llength $loads] loads from [$from getName] to [$to getName])"
  utl::info FLW 1210 "metal fix: revision bit $bit set to $want, [llength $loads] loads moved to [$to getName]"
}

global_route -end_incremental

# nets that the route takes up
# Every net joined or made here loses its wire. The next step stops the stage
# if any of them has a shape on V4 or above, and holds every other wire.
set stream [open $results/6_metal_fix_joined.txt w]
foreach name [lsort [dict keys $joined]] {
  puts $stream $name
}
foreach bit [dict keys $nets] {
  set net [dict get $nets $bit]
  if {![dict exists $joined [$net getName]]} {
    puts $stream [$net getName]
  }
}
close $stream
set stream [open $results/6_metal_fix_map.txt w]
foreach pair $mapping {
  lassign $pair name spare
  lassign [$spare getLocation] x y
  puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f" $name [[$spare getMaster] getName] [$spare getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach line $flipped {
  puts $stream "revision $line"
}
close $stream
orfs_write_db $results/6_metal_fix_edit.odb
utl::info FLW 1211 "metal fix: [llength $mapping] patch cells on spares, [llength $flipped] revision bits flipped,\
  [dict size $joined] start nets joined"
