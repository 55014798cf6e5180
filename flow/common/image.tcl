# Picture of a placed database, drawn without a display (QT_QPA_PLATFORM=offscreen)
#   IMAGE_DB    database in RESULTS_DIR
#   IMAGE_FILE  PNG to write

read_db $::env(RESULTS_DIR)/$::env(IMAGE_DB)
file mkdir [file dirname $::env(IMAGE_FILE)]
save_image -resolution 0.05 $::env(IMAGE_FILE)
