# PICTURE OF A PLACED LEVEL
# Reads the level's DEF with the kit's and the tile's LEFs and saves the
# layout view. Needs QT_QPA_PLATFORM=offscreen on a machine without display.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(IMAGE_LEFS)]} {
  foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
}
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pin Names" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
