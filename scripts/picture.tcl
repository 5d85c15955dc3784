# ============================================================================
# picture.tcl : layout picture of a database, for the records
# ============================================================================
#
# QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/picture.tcl
#   env DATABASE  the .odb to draw
#   env PICTURE   the .png to write
#   env WIDTH_PX  picture width in pixels (default 700)

read_db $::env(DATABASE)
set ::picture_width [expr {[info exists ::env(WIDTH_PX)] ? $::env(WIDTH_PX) : 700}]

# The image is written from inside the viewer's own event loop, since a
# script that runs under -gui writes nothing on an offscreen display.
gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::picture_width $::env(PICTURE)
} false
