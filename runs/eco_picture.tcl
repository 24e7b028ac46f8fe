# Picture of the ECO's changed area
# Writes runs/layout_eco1.png from the ECO's final database:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit runs/eco_picture.tcl
# PICTURE_DB, PICTURE_CELLS and PICTURE_PNG override the database, the
# ECO's cell report and the output.

set database build/eco1/16_final.odb
if {[info exists ::env(PICTURE_DB)]} {
    set database $::env(PICTURE_DB)
}
set cells build/eco1/reports/15_eco1_cells.rpt
if {[info exists ::env(PICTURE_CELLS)]} {
    set cells $::env(PICTURE_CELLS)
}
set picture runs/layout_eco1.png
if {[info exists ::env(PICTURE_PNG)]} {
    set picture $::env(PICTURE_PNG)
}
read_db $database
set block [ord::get_db_block]

# Read the added cells and the rerouted nets
set added {}
set rerouted {}
set report [open $cells]
foreach line [split [read $report] "\n"] {
    # Split on spaces, since the names keep their escapes
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        added {lappend added [lindex $fields 1]}
        rerouted {lappend rerouted [lindex $fields 1]}
    }
}
close $report
if {[llength $added] == 0} {
    error "picture: no added cell in $cells"
}

# Frame the added cells with a margin
set micron [$block getDbUnitsPerMicron]
set box {}
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name in $database"
    }
    lassign [$inst getLocation] x y
    if {$box eq ""} {
        set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
set margin [expr {60 * $micron}]
lassign $box x0 y0 x1 y1
set area [list [expr {($x0 - $margin) / double($micron)}] [expr {($y0 - $margin) / double($micron)}] \
    [expr {($x1 + $margin) / double($micron)}] [expr {($y1 + $margin) / double($micron)}]]

# Show the cells dimmed and the change highlighted
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        gui::highlight_net $name 1
    }
}
foreach name $added {
    gui::highlight_inst $name 0
}
save_image -area $area -width 600 $picture
puts "picture: wrote $picture, [llength $added] added cells and [llength $rerouted] rerouted nets highlighted"
