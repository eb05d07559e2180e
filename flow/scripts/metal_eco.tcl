source $::env(FLOW_SCRIPTS)/eco_timing.tcl
read_routed $::env(ECO_START_ODB)
set block [ord::get_db_block]
extract_routed 5_5_metal_eco_before
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set before [slack_lines func]

# cells and connections of the frozen layout
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# edits of the plan: spare cells leave their tie nets for the changed logic,
# and loads move to the new nets. No cell is added, moved or resized.
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

# spare cells and tie nets are held against repair in the frozen layout; the
# hold is lifted for the edits and put back after them
source $::env(ECO_PLAN_TCL)
set held {}
foreach edit $eco_edits {
    lassign $edit name pin net_name
    set inst [$block findInst [database_name $name]]
    if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
    foreach net [list [$block findNet [database_name $net_name]] [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]] {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
}
foreach edit $eco_edits {
    lassign $edit name pin net_name
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $name"
    }
    set net [$block findNet [database_name $net_name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [database_name $net_name]]
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}
foreach name $eco_spares {
    puts "spare in use: $name ([[[$block findInst $name] getMaster] getName])"
}

# figures of the change against the frozen layout
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        puts "added: $name"
        continue
    }
    lassign [dict get $cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        puts "moved: $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts "resized: $name"
    }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]

# nets whose pins changed are routed again, every other wire stays
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_5_metal_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_metal_eco_antennas.rpt]

check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# timing after the change, from the same extraction
extract_routed 5_5_metal_eco_after
set after [slack_lines func]

set source [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $source]]
close $source
set report [open $::env(REPORTS_DIR)/5_5_metal_eco.rpt w]
puts $report "before the change"
puts $report [join $before \n]
puts $report "after the change"
puts $report [join $after \n]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "rerouted: [lsort $rerouted]"
close $report
