# spare cells: groups of small cells spread over the rows, placed
# and fixed before global placement, so that a later change can be made in the
# metal layers alone. Every input is tied low and every output left open.
# Until the shared ties are gathered after global placement (which then gives
# these inputs ties of the logic round them), the inputs of a group hang on
# tie cells of the group, TIE_MAX_FANOUT inputs each, so that the timing-driven
# placement's repair finds no fanout to mend on them. The flops are plain flops with reset, so
# the scan insertion never takes them. Groups are named spare_gNN and their
# cells spare_gNN_CELL_K.

source $::env(FLOW_SCRIPTS)/spare_lib.tcl
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
site_map::build $block

# the groups' centres: a cover of the rows by diamonds of SPARE_REACH less
# SPARE_PLAN_MARGIN; the check below samples every STEP, so the margin left
# over to a group's spread round its point is SPARE_PLAN_MARGIN less half a STEP
set step [expr {round(10 * $dbu)}]
set rows_file $::env(OBJECTS_DIR)/spare_rows.txt
set file [open $rows_file w]
foreach row [site_map::rows] {
    lassign $row y x0 x1 site_width orient height
    puts $file [format "%.3f %.3f %.3f %.3f" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$height / double($dbu)}]]
}
close $file
set plan_reach [expr {$::env(SPARE_REACH) - $::env(SPARE_PLAN_MARGIN)}]
set points [exec python3 $::env(FLOW_SCRIPTS)/spare_points.py $rows_file --reach $plan_reach --bin 5 --shift 10]
foreach {x y} $points {
    spare_group $block $mix $tie_master $tie_pin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
set grid_groups [llength $::spare_groups]

# coverage: points every STEP along the middle of every row that takes cells;
# each must lie within SPARE_REACH less half a STEP of a group's centre. Where some do
# not, the first of them in row order picks, among the open points within
# reach of it, the one that covers the most open points, and a group goes there.
set limit [expr {$reach - $step / 2}]
set left {}
foreach row [site_map::rows] {
    lassign $row y x0 x1 site_width orient height
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        lappend left [list $x [expr {$y + $height / 2}]]
    }
}
proc outside {points gx gy limit} {
    set out {}
    foreach point $points {
        lassign $point x y
        if {abs($x - $gx) + abs($y - $gy) > $limit} {
            lappend out $point
        }
    }
    return $out
}
foreach group $::spare_groups {
    lassign $group name gx gy
    set left [outside $left $gx $gy $limit]
}
while {[llength $left] > 0} {
    if {[llength $::spare_groups] >= 100} {
        error "spare cells: 100 groups and still [llength $left] row points uncovered"
    }
    lassign [lindex $left 0] px py
    set best {}
    set best_count -1
    foreach candidate $left {
        lassign $candidate cx cy
        if {abs($cx - $px) + abs($cy - $py) > $limit} {
            continue
        }
        set count [expr {[llength $left] - [llength [outside $left $cx $cy $limit]]}]
        if {$count > $best_count} {
            set best_count $count
            set best $candidate
        }
    }
    lassign $best cx cy
    lassign [spare_group $block $mix $tie_master $tie_pin $cx $cy] gx gy
    set left [outside $left $gx $gy $limit]
}

set cells 0
foreach entry $mix {
    incr cells [lindex $entry 1]
}
set report [open $::env(REPORTS_DIR)/2_3_spare_cells.rpt w]
puts $report "group       centre_x_um  centre_y_um  inputs"
foreach group $::spare_groups {
    lassign $group name gx gy inputs
    puts $report [format "%-10s %12.2f %12.2f %7d" $name [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] $inputs]
}
puts $report [format "groups %d (%d planned, %d added for coverage), %d spare cells, mix: %s" [llength $::spare_groups] \
    $grid_groups [expr {[llength $::spare_groups] - $grid_groups}] [expr {$cells * [llength $::spare_groups]}] $::env(SPARE_MIX)]
close $report
puts [format "spare cells: %d groups of %d cells, %d of them planned" [llength $::spare_groups] $cells $grid_groups]
