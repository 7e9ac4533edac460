# Leaf latencies raised to the latest ones

# The tree builder left the top's leaves spread over about 230 ps at the slow
# corner, the band's outer lanes latest, and the partitions' registers about
# 80 ps ahead of the top's mean (run 08a). Both levels' port budgets count
# from the mean arrival, and signoff holds the port registers within 55 ps of
# it, so each early leaf net gets buffers in front of its sinks until it
# reaches the latest leaves. A partition counts with its clk pin's arrival
# plus the mid insertion delay of its slow view.
set block [ord::get_db_block]
set delay_cell BUFx4_ASAP7_75t_R
set tolerance 10.0

# mid insertion delay of the partition's slow view, rising edge, in ps
set view [open $::env(PARTITION_VIEWS)/cpr_subcarrier_slow.lib]
set text [read $view]
close $view
if {![regexp {pin\("clk"\)(.*?)min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> - early] ||
    ![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late]} {
  utl::error FLW 970 "no clock tree path of clk in the partition's slow view"
}
set ::partition_insertion [expr {0.5 * ($early + $late)}]
utl::info FLW 972 [format "partition insertion delay %.1f to %.1f ps" $early $late]

# sinks by leaf net, and each partition's clk pin on its own
# The register files stay on their leaf nets. Their clock pins load a delay
# buffer so heavily that one buffer overshot the latest leaf by 50 ps.
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend groups [get_name [$pin net]] [list [get_full_name $pin] $arrival]
  }
  foreach pin [get_pins {u_sc*/clk}] {
    set arrival [expr {[get_property $pin arrival_max_rise] + $::partition_insertion}]
    dict lappend groups [get_full_name $pin] [list [get_full_name $pin] $arrival]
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

# loads of a leaf net that belong to the group, as the buffer's load pins
proc group_loads {net_name members} {
  set loads {}
  foreach member $members {
    lappend loads [get_pins [lindex $member 0]]
  }
  return $loads
}

set step_delay 20.0
set groups [leaf_groups]
set means {}
set latest 0.0
dict for {net members} $groups {
  set mean [group_mean $members]
  lappend means [format %.0f $mean]
  set latest [expr {max($latest, $mean)}]
}
utl::info FLW 973 "leaf means before balancing (ps): [lsort -integer $means]"

# A leaf takes one buffer a pass while a whole buffer's delay still fits
# under the target, so that none passes the latest leaf.
set target [expr {$latest - $tolerance}]
for {set pass 0} {$pass < 12} {incr pass} {
  set inserted 0
  dict for {net members} $groups {
    if {$target - [group_mean $members] < $step_delay} {
      continue
    }
    set pins [group_loads $net $members]
    if {[string match u_sc*/clk $net]} {
      # A partition's buffers stand at its clk pin, so that one buffer
      # drives each partition over a short wire.
      set net_object [get_nets -of_objects [get_pins $net]]
      lassign [[sta::sta_to_db_pin [get_pins $net]] getAvgXY] - x y
    } else {
      # The buffers stand at the centre of the leaf's sinks. At the leaf
      # driver they left a long wire to the sinks, with 86 ps of clock slew
      # at typical (run 08c).
      set net_object [get_nets $net]
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set x [expr {$x / [llength $pins]}]
      set y [expr {$y / [llength $pins]}]
    }
    insert_buffer -buffer_cell $delay_cell -net $net_object -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance -net_name clock_balance_net
    incr inserted
  }
  utl::info FLW 971 [format "clock balance pass %d: target %.1f ps, %d buffers" $pass $target $inserted]
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
  set groups [leaf_groups]
}

set means {}
dict for {net members} $groups {
  lappend means [format %.0f [group_mean $members]]
}
utl::info FLW 974 "leaf means after balancing (ps): [lsort -integer $means]"
