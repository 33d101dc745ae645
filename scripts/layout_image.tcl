read_db $::env(LAYOUT_DB)

# Cells are drawn only by the GUI's own renderer, which runs offscreen here.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width 800 $::env(LAYOUT_IMAGE)
} false
