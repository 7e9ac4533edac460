# Layout picture of a database for the README and run records
#   DB=build/.../6_final.odb OUT=$PWD/runs/layout_top.png QT_QPA_PLATFORM=offscreen \
#     openroad -no_init -exit scripts/layout_picture.tcl
# PIXELS sets the die's height in the picture (700), and HIGHLIGHT a pattern
# of instance names drawn in the highlight colour.
# The picture is drawn in a hidden window, as the flow draws its own.
if {![info exists ::layout_picture_shown]} {
  read_db $::env(DB)
  set ::layout_picture_shown 1
  gui::show "source [info script]" false
} else {

  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  if {[info exists ::env(HIGHLIGHT)]} {
    select -type Inst -name $::env(HIGHLIGHT) -highlight 0
  }

  set pixels 700
  if {[info exists ::env(PIXELS)]} {
    set pixels $::env(PIXELS)
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / double($pixels)}] $::env(OUT)
}
