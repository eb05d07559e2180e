foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}

read_def $::env(PICTURE_DEF)

# macros, pins and keep-out over the cell density; cell outlines alone make too large a file
lassign [ord::get_die_area] x0 y0 x1 y1
set view [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Instances/StdCells/*" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Shape Types/*" visible true} \
    {gui::set_display_controls "Shape Types/Routing/*" visible false} \
    {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
    {gui::set_heatmap Placement GridX 30} \
    {gui::set_heatmap Placement GridY 30} \
    {gui::set_heatmap Placement rebuild} \
    {gui::set_display_controls "Heat Maps/Placement Density" visible true} \
    [list save_image -resolution [expr {($x1 - $x0) / 900.0}] $::env(PICTURE_PNG)]]
gui::show [join $view "; "] false
