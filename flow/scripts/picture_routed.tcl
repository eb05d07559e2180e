foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}

read_def $::env(PICTURE_DEF)

# cells, signal routing, macros and pins; the supply grid and fill are left out
# so that the routing shows, and 520 pixels across keep the file under 300 kB
lassign [ord::get_die_area] x0 y0 x1 y1
set view [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Layers/TopMetal1" visible false} \
    {gui::set_display_controls "Layers/TopMetal2" visible false} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Nets/*" visible true} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Shape Types/*" visible true} \
    {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
    [list save_image -resolution [expr {($x1 - $x0) / 520.0}] $::env(PICTURE_PNG)]]
gui::show [join $view "; "] false
