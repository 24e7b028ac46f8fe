# Layout picture of a placed database
# Writes runs/layout_cts.png from the post-tree database:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit runs/layout_picture.tcl
# PICTURE_DB and PICTURE_PNG override the input and the output.

set database build/flow/11_cts.odb
if {[info exists ::env(PICTURE_DB)]} {
    set database $::env(PICTURE_DB)
}
set picture runs/layout_cts.png
if {[info exists ::env(PICTURE_PNG)]} {
    set picture $::env(PICTURE_PNG)
}
read_db $database

# Show cells, macros and pads without the nets
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true

# Save the whole die, since offscreen Qt needs an area
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] -width 480 $picture
