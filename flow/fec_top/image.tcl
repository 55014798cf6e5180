# Picture of the placed fec_top, drawn without a display (QT_QPA_PLATFORM=offscreen)

read_db $::env(IMAGE_DB)

# Cells, tiles and pins, without the supply mesh that would cover them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Drawn at 0.1 um a pixel so that the cells show, then reduced by make
file mkdir [file dirname $::env(IMAGE_FILE)]
save_image -area {0 0 800 200} -resolution 0.1 $::env(IMAGE_FILE)
