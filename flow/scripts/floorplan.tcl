source $::env(FLOORPLAN_SETTINGS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# pll keep-out
lassign $::floorplan(keepout) x0 y0 x1 y1
lassign $::floorplan(core) core_x0 core_y0 core_x1 core_y1
create_blockage -region [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
                             [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
foreach name $::env(KEEPOUT_LAYERS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "keep-out layer $name is not in the technology"
    }
    odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# pins
proc port_order {pattern} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend ports [list $name $index]
        }
    }
    return [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]
}

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set placed {}
foreach group $::floorplan(pin_groups) {
    lassign $group edge start end patterns
    set names {}
    foreach pattern $patterns {
        set found [port_order $pattern]
        if {$found eq {}} {
            error "no port matches $pattern"
        }
        lappend names {*}$found
    }
    set count [llength $names]
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
    if {$count > 1 && $step < 0.96} {
        error "pins of [lindex $patterns 0] are [format %.2f $step] um apart"
    }
    set position [expr {$count > 1 ? $start : ($start + $end) / 2}]
    foreach name $names {
        switch $edge {
            south { set location [list $position $die_y0]; set layer $::env(PIN_LAYER_NS) }
            north { set location [list $position $die_y1]; set layer $::env(PIN_LAYER_NS) }
            west { set location [list $die_x0 $position]; set layer $::env(PIN_LAYER_EW) }
            east { set location [list $die_x1 $position]; set layer $::env(PIN_LAYER_EW) }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed $name
        set position [expr {$position + $step}]
    }
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "port [$bterm getName] is in no pin group"
    }
}
puts "[llength $placed] pins placed"

# scan flops
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_FLOP_CELL)]
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_master eq "NULL" || $tie_master eq "NULL" || $enable_net eq "NULL"} {
    error "scan cell, tie cell or scan enable net not found"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set flops [lsort $flops]

# flops sorted by name share a tie cell, so those of one register stay together
set tie_net NULL
set swapped 0
foreach name $flops {
    set inst [$block findInst $name]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$::env(SCAN_FLOP_CELL) has no pin $pin for $name"
        }
        $iterm connect $net
    }
    [$inst findITerm SCE] connect $enable_net

    if {$swapped % $::env(SCAN_TIE_FANOUT) == 0} {
        set tie_index [expr {$swapped / $::env(SCAN_TIE_FANOUT)}]
        set tie_net [odb::dbNet_create $block scan_tie_$tie_index]
        set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_index]
        [$tie findITerm $tie_pin] connect $tie_net
    }
    [$inst findITerm SCD] connect $tie_net
    incr swapped
}

# the timer drops exceptions that name a destroyed instance, and reading them again
# doubles those that it keeps; the swapped flops keep their names, so the stage
# passes on the constraints of synthesis unchanged
proc orfs_write_sdc {output_file} {
    file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
}

set report [open $::env(REPORTS_DIR)/2_1_scan_swap.rpt w]
puts $report "scan_flops $swapped"
puts $report "scan_ties [expr {($swapped + $::env(SCAN_TIE_FANOUT) - 1) / $::env(SCAN_TIE_FANOUT)}]"
close $report
puts "$swapped flops swapped to $::env(SCAN_FLOP_CELL)"
