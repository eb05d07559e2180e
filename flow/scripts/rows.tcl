source $::env(FLOORPLAN_SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

cut_rows -halo_width_x $::floorplan(halo) -halo_width_y $::floorplan(halo)

# rows end at the west edge of the pll keep-out
lassign [lmap value $::floorplan(keepout) {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1 || [$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} {
        continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set origin_x [lindex [$row getOrigin] 0]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set sites [expr {($keep_x0 - $origin_x) / $width}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $width
    }
    incr cut
}
puts "$cut rows cut at the keep-out"

# cells that the flow places and fixes itself before global placement
source $::env(FLOW_SCRIPTS)/pin_buffers.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
