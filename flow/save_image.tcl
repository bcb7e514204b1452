# Layout picture of a stage database for the run records: IMAGE_DB in, IMAGE_PNG out
read_db $::env(IMAGE_DB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M5" visible false
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Blockages/*" visible true
save_image -width 1600 $::env(IMAGE_PNG)
exit
