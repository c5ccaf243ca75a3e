# Picture of the placed top, taken by an offscreen GUI
read_db $::env(IMAGE_ODB)

gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.25 $::env(IMAGE_FILE)
} false
