# Hand-off views of the top from one revision's final layout

# VIEWS_STEP picks the session: layout (SPEF and LEF), liberty (one corner in
# CORNERS), sdc (one mode in VIEWS_MODE), or check (the M7 check alone on
# VIEWS_LEF, with the tech from TECH_LEF).
set step $::env(VIEWS_STEP)

# Counts the M7 shapes of an abstract that stand within spacing of a track
# the chip keeps. A chip wire on a kept track is a minimum-width M7 wire, and
# the tech LEF asks the spacing of the wider of the two, with USEMINSPACING
# OBS OFF for obstructions too. A shape wider than 0.032 um therefore needs
# 0.072 um, which one strip over two of the block's tracks already breaks.
proc kept_track_check {lef_file} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set minimum_width [$m7 getWidth]
  set half_width [expr {$minimum_width / 2}]
  set offset [ord::microns_to_dbu 0.144]
  set pitch [ord::microns_to_dbu 0.192]

  # M7 rectangles of the macro's pins and obstructions
  set macros 0
  set section ""
  set layer ""
  set shapes {}
  set stream [open $lef_file]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        incr macros
        set section macro
      }
      SIZE {
        set width [ord::microns_to_dbu [lindex $words 1]]
      }
      PIN {
        set section pin
      }
      OBS {
        set section obstruction
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$layer eq "M7" && $section in {pin obstruction}} {
          if {[lindex $words 1] eq "MASK"} {
            set words [lreplace $words 1 2]
          }
          set box {}
          foreach value [lrange $words 1 4] {
            lappend box [ord::microns_to_dbu $value]
          }
          lappend shapes [list $section {*}$box]
        }
      }
      POLYGON - VIA {
        if {$section in {pin obstruction}} {
          error "$lef_file: [lindex $words 0] in a pin or obstruction, which this check does not read"
        }
      }
    }
  }
  close $stream
  if {$macros != 1 || ![info exists width]} {
    error "$lef_file: expected one MACRO with a SIZE, found $macros"
  }

  set kept_count [expr {($width - $half_width - $offset) / $pitch + 1}]
  set counts [dict create pin 0 obstruction 0]
  set intrusions 0
  set examples {}
  foreach shape $shapes {
    lassign $shape section x0 y0 x1 y1
    dict incr counts $section
    set shape_width [expr {min($x1 - $x0, $y1 - $y0)}]
    set clearance [$m7 getSpacing [expr {max($shape_width, $minimum_width)}] [expr {$y1 - $y0}]]
    set reach [expr {$half_width + $clearance}]
    set track [expr {max(0, ($x0 - $reach - $offset) / $pitch + 1)}]
    set x [expr {$offset + $track * $pitch}]
    if {$track < $kept_count && $x - $reach < $x1} {
      incr intrusions
      if {[llength $examples] < 4} {
        lappend examples [format "%s %.3f-%.3f um within %.3f um of the track at %.3f um" $section \
          [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $clearance] \
          [ord::dbu_to_microns $x]]
      }
    }
  }

  set figure [format "%d kept tracks, %d M7 obstructions and %d M7 pin shapes, %d within spacing of a kept track%s" \
    $kept_count [dict get $counts obstruction] [dict get $counts pin] $intrusions \
    [expr {$intrusions ? " ([join $examples {, }])" : ""}]]
  if {![dict get $counts obstruction]} {
    append figure ", and no M7 obstruction over the block's own tracks"
  }
  if {$intrusions || ![dict get $counts obstruction]} {
    puts "FAIL  kept M7 tracks open in $lef_file: $figure"
    return 0
  }
  puts "pass  kept M7 tracks open in $lef_file: $figure"
  return 1
}

# M7 check alone
# A miss exits with 1, and a check that cannot run with 2.
if {$step eq "check"} {
  if {[catch {
    read_lef $::env(TECH_LEF)
    set passed [kept_track_check $::env(VIEWS_LEF)]
  } message]} {
    puts "ERROR  kept M7 tracks: $message"
    exit 2
  }
  exit [expr {$passed ? 0 : 1}]
}

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set layout $::env(RESULTS_DIR)/6_final.odb

if {$step eq "layout"} {
  read_db $layout
  set block [ord::get_db_block]

  # parasitics
  # ASAP7 has one extraction rule set, which sign-off applies at every
  # corner, so this one SPEF of the top's own nets serves SS, TT and FF. The
  # database carries the kit's via resistances.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$design.spef

  # abstract
  # The tool's closed abstract covers each layer that the block uses, M7
  # included. Its M7 cover is replaced by one obstruction of wire width on
  # each of the block's own tracks, which leaves the kept tracks open. The
  # block's routing obstructions on the kept tracks go with the cover.
  set draft $views/$design.draft.lef
  write_abstract_lef -bloat_occupied_layers $draft

  set m7 [[ord::get_db_tech] findLayer M7]
  set half_width [expr {[$m7 getWidth] / 2}]
  set grid [$block findTrackGrid $m7]
  set block_tracks {}
  for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} {
    lassign [$grid getGridPatternX $pattern] origin count track_step
    for {set index 0} {$index < $count} {incr index} {
      lappend block_tracks [expr {$origin + $index * $track_step}]
    }
  }
  set block_tracks [lsort -integer $block_tracks]

  set stream [open $draft]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set output {}
  set in_obstructions 0
  set layer ""
  set replaced 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstructions 1
    } elseif {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obstructions && $layer eq "M7" && [lindex $words 0] eq "RECT"} {
      lassign [lrange $words 1 4] left bottom right top
      foreach x $block_tracks {
        set x0 [ord::dbu_to_microns [expr {$x - $half_width}]]
        set x1 [ord::dbu_to_microns [expr {$x + $half_width}]]
        if {$x0 >= $left && $x1 <= $right} {
          lappend output [format "     RECT  %.3f %s %.3f %s ;" $x0 $bottom $x1 $top]
        }
      }
      incr replaced
      continue
    }
    lappend output $line
  }
  if {$replaced != 1} {
    error "$draft: expected one M7 cover among the obstructions, found $replaced"
  }
  set stream [open $draft w]
  puts $stream [join $output \n]
  close $stream

  if {![kept_track_check $draft]} {
    exit 1
  }
  file rename -force $draft $views/$design.lef
}

if {$step eq "liberty"} {
  set corner $::env(CORNERS)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $layout
  source $::env(PLATFORM_DIR)/setRC.tcl

  # constraints without input drivers
  # write_timing_model counts the driving cell into every arc, and the chip
  # then adds its own driver, so the drivers are left out of the model.
  rename set_driving_cell flow_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(SDC_FILE)
  rename set_driving_cell {}
  rename flow_set_driving_cell set_driving_cell

  read_spef $views/$design.spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}

if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set corners {slow typical fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $layout
  foreach corner $corners {
    read_spef -corner $corner $views/$design.spef
  }

  # constraints of record, flattened
  # They are read as sign-off reads them, with the tree built, so that each
  # port budget counts from the register nearest the mean clock arrival over
  # all three corners of this layout. In capture mode the scan enable is then
  # held low instead of timed as an input.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set source $::env(CONSTRAINTS)/$design.$mode.sdc
  read_sdc $source
  set written $views/$design.$mode.sdc
  write_sdc -no_timestamp $written

  set stream [open $written]
  set body [read $stream]
  close $stream
  set stream [open $written w]
  puts $stream "# $design, $mode mode (ps, fF), flattened from [file tail $source] on this layout"
  puts -nonewline $stream $body
  close $stream
}
