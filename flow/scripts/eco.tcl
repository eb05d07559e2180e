source $::env(FLOW_SCRIPTS)/eco_timing.tcl
read_routed $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
extract_routed 5_4_eco_before

# functional mode first; port budgets count from the built trees
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set before [slack_lines func]

# nets of functional paths with little setup slack take no hold buffer, so
# that the buffers go on the branches that only short paths use
set guarded {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$pin ne "" && [get_property $pin slack_max] < $::env(ECO_FUNC_SETUP_GUARD)} {
        $net setDoNotTouch 1
        lappend guarded $net
    }
}

# shift mode in place of it
set_mode shift
read_sdc $::env(ECO_SHIFT_SDC)
lappend before {*}[slack_lines shift]
puts [join $before \n]

# cells and connections before the repair
remove_fillers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# hold repair
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_timing -hold {*}$::env(ECO_HOLD_ARGS) -verbose
foreach net $guarded {
    $net setDoNotTouch 0
}

# slew and capacitance, with a margin: the sign-off's extraction reads 12%
# more capacitance at the slow corner than the flow's
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# ends whose every path runs on guarded nets
repair_timing -hold {*}$::env(ECO_HOLD_ARGS) -verbose

# tied pins that moved beyond the tie cells' reach
source $::env(FLOW_SCRIPTS)/tie_reach.tcl

# new and resized cells are legalized, every other cell stays where it is
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        dict set held $name [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
        incr added
    }
}

# nets whose pins changed or moved are routed again
set rerouted 0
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
    incr rerouted
}
global_route -end_incremental

# detailed route, then antennas again on the rerouted nets
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    incr rounds
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.rpt]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb

set source [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $source]]
close $source
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $report "before the repair"
puts $report [join $before \n]
puts $report "cells_added $added"
puts $report "guarded_nets [llength $guarded]"
puts $report "nets_rerouted $rerouted"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
