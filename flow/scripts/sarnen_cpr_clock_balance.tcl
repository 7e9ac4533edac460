# Clock branches balanced from their heads

# The tree builder leaves the top's sinks spread over about 200 ps at the slow
# corner. Both levels' port budgets count from the mean arrival, and signoff
# holds the port registers within 55 ps of it, so early sinks get delay
# buffers until they reach the latest ones. A partition counts with its clk
# pin's arrival plus the mean arrival at its registers that its views give.
#
# The tree falls into branches, each with one head: a clock gate's clock pin,
# a partition's clk pin, or the first buffer of the register tree. Sinks
# inside a branch are raised to the branch's latest sink, and the branch as a
# whole by buffers at its head, so that the delay stands above its gate.
# Raised below the gate, the leaves had left the combiner's gate 450 ps early
# and its enable with half a period (run 08e).
set block [ord::get_db_block]
set delay_buffer_step 40.0

# A buffer goes in while it brings a group nearer its target, so that groups
# end within half a buffer's delay of it and their mean on it. It drives the
# group's sinks, so it is sized by their number: BUFx4 in front of 30 flops
# left 99 ps of clock slew at typical (run 09).
set step_delay 30.0
set register_file_step 60.0
proc delay_cell {count} {
  if {$count > 16} {
    return BUFx12f_ASAP7_75t_R
  }
  if {$count > 6} {
    return BUFx6f_ASAP7_75t_R
  }
  return BUFx4_ASAP7_75t_R
}

# Sinks of one leaf net more than this far apart get buffers of their own.
# One buffer at the centre of the reset synchronizer and the spine's reset
# register, 100 um apart, gave 81 ps of clock slew at typical (run 08e).
set ::cluster_size [ord::microns_to_dbu 30.0]

# mean clock arrival at the partition's registers from its clk pin, at the
# slow corner with the late derate, as the partition's views give it. The
# view's mid insertion delay lay 19 ps below that mean, and the partitions'
# registers then came 30 ps after the top's in the flat timing (run 09).
set stream [open $::env(PARTITION_VIEWS)/cpr_subcarrier_clock_slow.txt]
if {![regexp {register_clock_mean_ps ([0-9.]+)} [read $stream] -> ::partition_insertion]} {
  utl::error FLW 970 "no register clock mean in the partition's clock view"
}
close $stream
utl::info FLW 972 [format "partition registers %.1f ps after its clk pin" $::partition_insertion]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}]
}

# head of the branch above a net: a gate's clock pin, or the input of the
# topmost buffer below the clock mux
proc branch_head {net} {
  set head ""
  for {set step 0} {$step < 60} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "[$inst getName]/CLK"
    }
    if {![is_clock_buffer $inst]} {
      break
    }
    set head "[$inst getName]/A"
    set net [[$inst findITerm A] getNet]
  }
  return $head
}

# sink groups: a leaf net's registers by 30 um cluster, each register file,
# and each partition's clk pin, with the head of their branch
proc sink_groups {} {
  set groups [dict create]
  set head_of_net [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match u_sc* [$inst getName]]} {
      continue
    }
    set net_name [get_name [$pin net]]
    if {![dict exists $head_of_net $net_name]} {
      dict set head_of_net $net_name [branch_head [sta::sta_to_db_net [$pin net]]]
    }
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      set key [list register_file [$inst getName]]
    } else {
      set key [list leaf $net_name [expr {$x / $::cluster_size}] [expr {$y / $::cluster_size}]]
    }
    dict lappend groups $key [list [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [dict get $head_of_net $net_name] $x $y]
  }
  foreach pin [get_pins {u_sc*/clk}] {
    set name [get_full_name $pin]
    set arrival [expr {[get_property $pin arrival_max_rise] + $::partition_insertion}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    dict lappend groups [list partition $name] [list $name $arrival $name $x $y]
  }
  return $groups
}

proc group_mean {members} {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 1]}]
  }
  return [expr {$sum / [llength $members]}]
}

proc group_centre {members} {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 3]
    incr y [lindex $member 4]
  }
  set count [llength $members]
  return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

# latest group of each branch
proc branch_latest {groups} {
  set latest [dict create]
  dict for {key members} $groups {
    set head [lindex $members 0 2]
    set mean [group_mean $members]
    if {![dict exists $latest $head] || $mean > [dict get $latest $head]} {
      dict set latest $head $mean
    }
  }
  return $latest
}

proc report_branches {label groups} {
  set means {}
  dict for {key members} $groups {
    lappend means [format %.0f [group_mean $members]]
  }
  set means [lsort -integer $means]
  utl::info FLW 973 "$label: [llength $means] sink groups from [lindex $means 0] to [lindex $means end] ps"
  dict for {head latest} [branch_latest $groups] {
    if {$head eq ""} {
      utl::info FLW 975 [format "  sinks without a branch head, latest %6.1f ps" $latest]
      continue
    }
    set arrival [get_property [get_pins $head] arrival_max_rise]
    utl::info FLW 975 [format "  branch %-40s head %6.1f ps, latest sink %6.1f ps" $head $arrival $latest]
  }
}

# delay buffer of the tree builder at a head or straight above it, if any
proc delay_buffer_above {head} {
  set head_inst [[sta::sta_to_db_pin [get_pins $head]] getInst]
  if {[string match delaybuf_* [$head_inst getName]] &&
      [llength [[[$head_inst findITerm Y] getNet] getITerms]] == 2} {
    return [$head_inst getName]
  }
  set net [[sta::sta_to_db_pin [get_pins $head]] getNet]
  for {set step 0} {$step < 60} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} {
      return ""
    }
    if {[string match delaybuf_* [$inst getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set groups [sink_groups]
report_branches "before balancing" $groups

# The tree builder pads branches with delay buffers against the partitions'
# insertion delay, and padded the register tree 100 ps past the partitions'
# registers (run 09). A branch that stands alone latest gives up such buffers
# while it stays later than the next branch.
for {set removed 0} {$removed < 12} {incr removed} {
  set order {}
  dict for {head latest} [branch_latest $groups] {
    lappend order [list $head $latest]
  }
  set order [lsort -real -decreasing -index 1 $order]
  lassign [lindex $order 0] head latest
  set next [lindex $order 1 1]
  if {$head eq ""} {
    break
  }
  set buffer [delay_buffer_above $head]
  if {$latest - $next < $delay_buffer_step || $buffer eq ""} {
    break
  }
  remove_buffers $buffer
  if {[$block findInst $buffer] ne "NULL"} {
    utl::warn FLW 977 "$buffer was not removed"
    break
  }
  estimate_parasitics -placement
  utl::info FLW 976 [format "removed %s above %s, latest %.1f ps, next %.1f ps" $buffer $head $latest $next]
  set groups [sink_groups]
}

# One buffer a pass goes in front of each group, or each branch head, that is
# a whole buffer's delay below its target, so that none passes the latest.
# Targets are fixed by the first pass, each branch's as a depth below its
# head: a buffer at a leaf lengthens the leaf's wire, and with targets
# following the latest sink the whole tree crept up by 60 ps (run 09).
set target -1.0
set depth [dict create]
dict for {head latest} [branch_latest $groups] {
  set target [expr {max($target, $latest)}]
  if {$head ne ""} {
    dict set depth $head [expr {$latest - [get_property [get_pins $head] arrival_max_rise]}]
  }
}

for {set pass 0} {$pass < 16} {incr pass} {
  set latest [branch_latest $groups]
  set inserted 0

  # sinks inside their branch
  dict for {key members} $groups {
    set kind [lindex $key 0]
    set head [lindex $members 0 2]
    set step [expr {$kind eq "register_file" ? $register_file_step : $step_delay}]
    if {$kind eq "partition" || $head eq ""} {
      continue
    }
    set goal [expr {[get_property [get_pins $head] arrival_max_rise] + [dict get $depth $head]}]
    if {$goal - [group_mean $members] < $step / 2} {
      continue
    }
    set pins {}
    foreach member $members {
      lappend pins [get_pins [lindex $member 0]]
    }
    set cell [expr {$kind eq "register_file" ? "BUFx12f_ASAP7_75t_R" : [delay_cell [llength $pins]]}]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [group_centre $members] -buffer_name clock_balance -net_name clock_balance_net
    incr inserted
  }

  # whole branches at their heads
  dict for {head mean} $latest {
    if {$head eq "" || $target - [dict get $depth $head] -
        [get_property [get_pins $head] arrival_max_rise] < $step_delay / 2} {
      continue
    }
    set head_pin [get_pins $head]
    lassign [[sta::sta_to_db_pin $head_pin] getAvgXY] - x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $head_pin] -load_pins $head_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance -net_name clock_balance_net
    incr inserted
  }

  utl::info FLW 971 [format "clock balance pass %d: target %.1f ps, %d buffers" $pass $target $inserted]
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
  set groups [sink_groups]
}

report_branches "after balancing" $groups
