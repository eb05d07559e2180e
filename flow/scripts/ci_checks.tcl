source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source $::env(FLOORPLAN_SETTINGS)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

# constraints that name nothing: the committed file is read again with every query counted
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {$found eq {} && [lsearch -exact $args -quiet] < 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename checked_$command $command
}
foreach query $::unmatched {
    lappend faults "constraint matches nothing: $query"
}

# unconstrained endpoints; one that a path delay alone times (a reset pin into
# its synchronizer) counts as constrained, as it does in sign-off
set report $::env(REPORTS_DIR)/3_ci_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set source [open $report]
set listed [lsearch -all -inline -not [lmap line [split [read $source] \n] {string trim $line}] {}]
close $source
set names [lrange $listed 1 end]
if {[llength $listed] > 0 && !([regexp {(\d+) unconstrained} [lindex $listed 0] -> count] && $count == [llength $names])} {
    lappend faults "unconstrained endpoint report not understood, see $report"
}
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
        set pin [get_ports -quiet $name]
    }
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {$paths eq {} || abs([get_property [lindex $paths 0] slack]) > 1e6} {
        lappend faults "unconstrained endpoint $name"
    }
}

# macros: orientation, core, keep-out, overlap and spacing
set core [$block getCoreArea]
lassign [lmap value $::floorplan(keepout) {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
set spacing [expr {round($::env(MACRO_SPACING) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} {
        lappend faults "macro $name has orientation [$inst getOrient]"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {$x1 > $keep_x0 && $x0 < $keep_x1 && $y1 > $keep_y0 && $y0 < $keep_y1} {
        lappend faults "macro $name lies in the keep-out"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
        set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
        if {$gap_x < 0 && $gap_y < 0} {
            lappend faults "macros $name and $other_name overlap"
        } elseif {max($gap_x, $gap_y) < $spacing} {
            lappend faults "macros $name and $other_name are [expr {max($gap_x, $gap_y) / $dbu}] um apart"
        }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}
if {[llength $boxes] != 8} {
    lappend faults "[llength $boxes] macros found, 8 expected"
}

# supply: every shape and every block pin on the grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/3_ci_grid_$net.rpt}]} {
        lappend faults "supply net $net has unconnected shapes or pins"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
    }
}

foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults] > 0} {
    error "[llength $faults] faults in the placed design"
}
puts "ci checks passed: constraints, endpoints, [llength $boxes] macros, supply"
