foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}

read_def $::env(PICTURE_DEF)

# the changed nets over the cells around them: the window holds every pin of
# those nets with a margin, and the other signal nets are hidden
set block [ord::get_db_block]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set dbu [$block getDbUnitsPerMicron]
foreach name $::env(PICTURE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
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
foreach name $::env(PICTURE_NETS) {
    lappend view [list select -type Net -name $name -highlight 0]
}
set width [expr {[lindex $area 2] - [lindex $area 0]}]
lappend view [list save_image -area $area -resolution [expr {$width / 640.0}] $::env(PICTURE_PNG)]
gui::show [join $view "; "] false
