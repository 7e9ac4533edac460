# Layout picture of a database for the README and run records
#   DB=build/.../6_final.odb OUT=$PWD/runs/layout_top.png QT_QPA_PLATFORM=offscreen \
#     openroad -no_init -exit scripts/layout_picture.tcl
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

  # about 700 pixels across the die's height
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 700.0}] $::env(OUT)
}
