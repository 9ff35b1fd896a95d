# Placed top picture

read_db $::env(ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/*" visible true
save_image -resolution 0.8 $::env(PNG)
puts "image: $::env(PNG)"
