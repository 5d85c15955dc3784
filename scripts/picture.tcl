# ============================================================================
# picture.tcl : layout picture of a database, for the records
# ============================================================================
#
# QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/picture.tcl
#   env DATABASE  the .odb to draw
#   env PICTURE   the .png to write
#   env WIDTH_PX  picture width in pixels (default 700)
#   env HIGHLIGHT optional: a name pattern of instances (such as eco1_*),
#                 drawn highlighted; the picture then shows only the box
#                 around them, with MARGIN_UM (default 10) on each side

read_db $::env(DATABASE)
set ::picture_width [expr {[info exists ::env(WIDTH_PX)] ? $::env(WIDTH_PX) : 700}]

# The box of the highlighted instances, in microns, from their placed boxes
set ::picture_area {}
if {[info exists ::env(HIGHLIGHT)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {[info exists ::env(MARGIN_UM)] ? $::env(MARGIN_UM) : 10}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $::env(HIGHLIGHT) [$inst getName]]} continue
    set box [$inst getBBox]
    if {$count == 0} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    incr count
  }
  if {$count == 0} {
    puts "picture: no instance matches $::env(HIGHLIGHT)"
    exit 1
  }
  set die [$block getDieArea]
  set ::picture_area [list \
    [expr {max([$die xMin], $x0 - $margin * $dbu) / double($dbu)}] \
    [expr {max([$die yMin], $y0 - $margin * $dbu) / double($dbu)}] \
    [expr {min([$die xMax], $x1 + $margin * $dbu) / double($dbu)}] \
    [expr {min([$die yMax], $y1 + $margin * $dbu) / double($dbu)}]]
  puts "picture: $count instances match $::env(HIGHLIGHT), box $::picture_area um"
}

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
  if {$::picture_area eq {}} {
    save_image -width $::picture_width $::env(PICTURE)
  } else {
    select -type Inst -name $::env(HIGHLIGHT) -highlight 0
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -area $::picture_area -width $::picture_width $::env(PICTURE)
  }
} false
