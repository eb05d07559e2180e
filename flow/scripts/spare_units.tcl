# spare groups beside the units that a later change most likely touches
# (design review row DR-21): SPARE_UNIT_GROUPS groups at the centre of each
# unit of SPARE_UNITS, the mean of its named cells after global placement, so
# that each unit has two free cells of every kind within SPARE_UNIT_REACH of
# its own. The groups are fixed; detailed placement moves the logic round them.
source $::env(FLOW_SCRIPTS)/spare_lib.tcl
site_map::build $block 40 fixed
set ::spare_groups {}

set unit_dbu [expr {double([$block getDbUnitsPerMicron])}]
set unit_lines {}
foreach unit $::env(SPARE_UNITS) {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first "${unit}." [$inst getName]] != 0 || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "spare units: no placed cell of $unit"
    }
    set ux [expr {round($sum_x / $count)}]
    set uy [expr {round($sum_y / $count)}]
    for {set k 0} {$k < $::env(SPARE_UNIT_GROUPS)} {incr k} {
        lassign [spare_group $block $mix $tie_master $tie_pin $ux $uy] gx gy
        set group [lindex $::spare_groups end 0]
        lappend unit_lines [format "%-9s %5d %10.2f %10.2f  %-10s %10.2f %10.2f %8.2f" $unit $count \
            [expr {$ux / $unit_dbu}] [expr {$uy / $unit_dbu}] $group [expr {$gx / $unit_dbu}] [expr {$gy / $unit_dbu}] \
            [expr {(abs($gx - $ux) + abs($gy - $uy)) / $unit_dbu}]]
    }
}

set unit_report [open $::env(REPORTS_DIR)/3_3_spare_units.rpt w]
puts $unit_report "unit      cells   centre_x   centre_y  group        group_x    group_y  dist_um"
foreach line $unit_lines {
    puts $unit_report $line
}
close $unit_report
puts "spare cells: [llength $::spare_groups] groups beside the units $::env(SPARE_UNITS)"
