# Layout picture of a database

# usage: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl with PICTURE_ODB and PICTURE_PNG set
read_db $::env(PICTURE_ODB)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

# Hide the supply grid and the rails, so the cells show
set commands [list gui::fit]
foreach control {Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/Names} {
    lappend commands [list gui::set_display_controls $control visible false]
}
lappend commands [list gui::set_display_controls Instances/StdCells/* visible true]
lappend commands [list gui::set_display_controls "Misc/Detailed view" visible true]
lappend commands [list save_image -width $width $::env(PICTURE_PNG)] exit
puts "Writing $::env(PICTURE_PNG)"
gui::show [join $commands "; "] false
