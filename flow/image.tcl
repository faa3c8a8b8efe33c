# Layout picture of a stage
source flow/open.tcl
set stage $::env(STAGE)
read_db $results/$stage.odb
set ::image_file [file normalize $results/$stage.png]

# Draw cells, macros and signal wiring without the supply grid.
# The picture is taken from inside the viewer's event loop, where it has a size.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.25 $::image_file
} false
puts "Wrote $::image_file"
