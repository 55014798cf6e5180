# Picture of one area of a routed fec_top, drawn without a display (QT_QPA_PLATFORM=offscreen): cell outlines,
# with the cells named in IMAGE_HIGHLIGHT (a file, one name a line) highlighted. IMAGE_DB the database,
# IMAGE_AREA {x1 y1 x2 y2} in um, IMAGE_FILE the picture.

read_db $::env(IMAGE_DB)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set marked 0
set names [open $::env(IMAGE_HIGHLIGHT)]
foreach name [split [read $names] "\n"] {
  if { $name == "" } {
    continue
  }
  if { [$block findInst $name] == "NULL" } {
    error "image_area.tcl: cell $name is not in $::env(IMAGE_DB)"
  }
  gui::highlight_inst $name 0
  incr marked
}
close $names
puts "highlighted $marked cells"
file mkdir [file dirname $::env(IMAGE_FILE)]
save_image -area $::env(IMAGE_AREA) -resolution 0.02 $::env(IMAGE_FILE)
