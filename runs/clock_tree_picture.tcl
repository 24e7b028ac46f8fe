# Clock tree picture of the routed database
# Writes runs/clock_tree.png from the final database:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit runs/clock_tree_picture.tcl
# PICTURE_DB and PICTURE_PNG override the input and the output.

set database build/flow/14_final.odb
if {[info exists ::env(PICTURE_DB)]} {
    set database $::env(PICTURE_DB)
}
set picture runs/clock_tree.png
if {[info exists ::env(PICTURE_PNG)]} {
    set picture $::env(PICTURE_PNG)
}
read_db $database

# Show the clock nets' wires and the macros
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false

# Save the whole die, since offscreen Qt needs an area
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] -width 600 $picture
