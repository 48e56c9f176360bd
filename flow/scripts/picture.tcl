source [file join [file dirname [info script]] load.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
lassign [list [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]] width height

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
set layers {Metal1 TopMetal2}
if {[info exists ::env(LAYERS)]} {
  set layers $::env(LAYERS)
}
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
# clock nets alone, over the memories and the pads
if {[info exists ::env(CLOCK_ONLY)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/TopMetal2" visible false
}
save_image -area [list 0 0 $width $height] -width 800 $::env(IMAGE)
