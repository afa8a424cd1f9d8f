# Layout picture, drawn inside the GUI

# Show cells, macros, pins and the M7 straps
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}

save_image -resolution 0.25 $::env(TOP_PNG)
exit
