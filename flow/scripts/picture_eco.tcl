foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}

read_def $::env(PICTURE_DEF)

# the changed nets or the added cells over the cells around them: the window
# holds every pin of those nets and every added cell with a margin, and the
# other signal nets are hidden
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : {}}]
set cells [expr {[info exists ::env(PICTURE_CELLS)] ? $::env(PICTURE_CELLS) : {}}]
if {[llength $nets] + [llength $cells] == 0} {
    error "no net and no cell to draw"
}

set instances {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    foreach iterm [$net getITerms] {
        lappend instances [$iterm getInst]
    }
}
# the layout keeps the brackets of a register name escaped, as the DEF does
foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    lappend instances $inst
}

set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $instances {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {20 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "picture window: $area um"

set view [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Layers/TopMetal1" visible false} \
    {gui::set_display_controls "Layers/TopMetal2" visible false} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Shape Types/*" visible true}]
foreach name $nets {
    lappend view [list select -type Net -name $name -highlight 0]
}

# names of registers hold brackets, which the name pattern would read as a set
foreach name $cells {
    lappend view [list select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 0]
}
# the longer side of the window takes 512 pixels, which keeps the picture small
set width [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
lappend view [list save_image -area $area -resolution [expr {$width / 512.0}] $::env(PICTURE_PNG)]
gui::show [join $view "; "] false
