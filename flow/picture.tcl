source $::env(FLOW_DIR)/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/5_place.def
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
save_image -width 1000 $::env(LAYOUT_DIR)/placed.png
