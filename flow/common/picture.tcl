foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
