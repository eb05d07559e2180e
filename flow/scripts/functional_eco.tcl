source $::env(FLOW_SCRIPTS)/eco_timing.tcl
read_routed $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
extract_routed 5_5_functional_eco_before
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set before [slack_lines func]

# cells and connections of the frozen layout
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

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# edits, with every net found by its register or port. Names from the
# synthesis keep their brackets escaped in the database, as the frozen names do.
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {kind reference} {
    set block [ord::get_db_block]
    switch $kind {
        eco {
            set name [database_name $reference]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        port {
            set net [[$block findBTerm $reference] getNet]
        }
        register {
            lassign $reference name pin
            set inst [$block findInst [database_name $name]]
            if {$inst eq "NULL"} {
                error "no register $name"
            }
            set net [[$inst findITerm $pin] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "no net for $kind $reference"
    }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_cell {name master} {
    set block [ord::get_db_block]
    set name [database_name $name]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "cannot add $master $name"
    }
    set inst [odb::dbInst_create $block $cell $name]
    lappend ::added $inst
    return $inst
}

# new registers are scan flops, as the flow swaps them
proc eco_register {name master output} {
    if {![string match $::env(SCAN_FLOP_PATTERN) $master] && ![string match sg13g2_dfrbpq_* $master]} {
        error "register $name of $master has no scan form"
    }
    set inst [new_cell $name $::env(SCAN_FLOP_CELL)]
    connect $inst Q [find_net eco $output]
    lappend ::registers $inst
}

proc eco_gate {name master pins} {
    set inst [new_cell $name $master]
    foreach pin $pins {
        lassign $pin term kind reference
        connect $inst $term [find_net $kind $reference]
    }
}

proc eco_register_input {name kind reference} {
    connect [[ord::get_db_block] findInst [database_name $name]] D [find_net $kind $reference]
}

set added {}
set registers {}
source $::env(ECO_CELLS_TCL)

# changed logic. The result unit takes a window's drain count only where the
# window was whole: every load of the drained flag but the scan chain moves to
# the guarded flag, as in the patched synthesis.
set drained [find_net register {u_corr0.drained$_DFF_PP0_ Q}]
set loads [lmap iterm [$drained getITerms] {
    expr {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [lsearch $added [$iterm getInst]] >= 0 ? [continue] : $iterm}
}]
set guard [new_cell eco_drained_guard sg13g2_nor2b_1]
connect $guard A [find_net register {u_result.window_cut$_DFFE_PP0P_ Q}]
connect $guard B_N $drained
connect $guard Y [find_net eco eco_drained_whole]
foreach iterm $loads {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    connect $inst $pin [find_net eco eco_drained_whole]
}
puts "drained flag: [llength $loads] loads moved to the guarded flag"

# RESULT_STATUS bits 31:27 load the cut count where the frozen logic loads zero:
# state EXECUTE (1) with op RESULT_STATUS (2)
set execute [new_cell eco_status_execute sg13g2_nor2b_1]
connect $execute A [find_net register {u_core_regs.state[1]$_DFFE_PP0P_ Q}]
connect $execute B_N [find_net register {u_core_regs.state[0]$_DFFE_PP0P_ Q}]
connect $execute Y [find_net eco eco_execute]
set result [new_cell eco_status_result sg13g2_nor2b_1]
connect $result A [find_net register {u_core_regs.op[0]$_DFFE_PP0P_ Q}]
connect $result B_N [find_net register {u_core_regs.op[1]$_DFFE_PP0P_ Q}]
connect $result Y [find_net eco eco_result_status]
set select [new_cell eco_status_select sg13g2_and2_1]
connect $select A [find_net eco eco_execute]
connect $select B [find_net eco eco_result_status]
connect $select X [find_net eco eco_result_select]
for {set bit 0} {$bit < 5} {incr bit} {
    set register [$block findInst [database_name "u_core_regs.access_rdata\[[expr {27 + $bit}]\]\$_DFFE_PP0P_"]]
    set frozen [[$register findITerm D] getNet]
    set gate [new_cell eco_status_cut_$bit sg13g2_a21o_1]
    connect $gate A1 [find_net eco eco_result_select]
    connect $gate A2 [find_net register [list "u_result.cut_count\[$bit\]\$_DFFE_PP0P_" Q]]
    connect $gate B1 $frozen
    connect $gate X [find_net eco eco_status_bit_$bit]
    connect $register D [find_net eco eco_status_bit_$bit]
}

# clock, reset and scan enable of each new register from the nearest frozen
# register of the core domain whose nets have room under the fanout limit
proc sinks {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc place_near {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
                lassign [$peer getLocation] px py
                incr x $px
                incr y $py
                incr count
            }
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
    return $count
}

# new cells start at the mean of the frozen pins they connect to, those that
# reach only new cells in a later round; further rounds move each new cell to
# the mean of all its pins, so that a chain of new cells between distant
# frozen pins spreads along it rather than leaving one long wire
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        if {[$inst getPlacementStatus] eq "NONE"} {
            place_near $inst
        }
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        place_near $inst
    }
}

# clock, reset and scan enable of each new register from the nearest frozen
# register of the core domain whose nets have room under the fanout limit
proc sinks {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc place_near {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
                lassign [$peer getLocation] px py
                incr x $px
                incr y $py
                incr count
            }
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
    return $count
}

# new cells start at the mean of the pins they connect to, those that reach
# only new cells in a later round
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        if {[$inst getPlacementStatus] eq "NONE"} {
            place_near $inst
        }
    }
}

# reset and scan enable of each new register from the nets of the frozen core
# registers with room under the fanout limit, nearest by their driver
set reference [$block findInst {u_corr0.drained$_DFF_PP0_}]
regsub {^clknet_leaf_[0-9]+_} [[[$reference findITerm CLK] getNet] getName] {} trunk
set core_registers {}
foreach inst [$block getInsts] {
    if {[lsearch $registers $inst] >= 0 || ![string match $::env(SCAN_FLOP_CELL) [[$inst getMaster] getName]]
        || ![regexp {^u_(result|corr[0-3]|core_regs|slot|hop|deskew)\.} [$inst getName]]} {
        continue
    }
    set reset [[[$inst findITerm RESET_B] getNet] getFirstOutput]
    if {$reset eq "NULL" || [string match *tie* [[[$reset getInst] getMaster] getName]]} {
        continue
    }
    lappend core_registers $inst
}
# the new registers hang on a clock leaf of their own, a copy of the nearest
# leaf buffer of that trunk whose input net has room, so that no frozen leaf
# gains a distant sink
set x 0
set y 0
foreach inst $registers {
    lassign [$inst getLocation] rx ry
    incr x $rx
    incr y $ry
}
set x [expr {$x / [llength $registers]}]
set y [expr {$y / [llength $registers]}]
set leaf ""
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_$trunk [$net getName]]} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    if {[sinks $parent] >= $::env(ECO_MAX_FANOUT)} {
        continue
    }
    lassign [$driver getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $driver
        set leaf_distance $distance
    }
}
set clock_buffer [new_cell eco_clock_leaf [[$leaf getMaster] getName]]
connect $clock_buffer A [[$leaf findITerm A] getNet]
set clock_net [find_net eco eco_clock_leaf_net]
$clock_net setSigType CLOCK
connect $clock_buffer X $clock_net
$clock_buffer setLocation $x $y
$clock_buffer setPlacementStatus PLACED
foreach inst $registers {
    connect $inst CLK $clock_net
}
puts [format "clock: %d registers on a copy of %s, %.1f um away, fed from %s" [llength $registers] \
    [$leaf getName] [expr {$leaf_distance / 1000.0}] [[[$leaf findITerm A] getNet] getName]]

foreach inst $registers {
    lassign [$inst getLocation] x y
    foreach pin {RESET_B SCE} {
        set best ""
        set best_distance 0
        foreach peer $core_registers {
            set net [[$peer findITerm $pin] getNet]
            if {[sinks $net] >= $::env(ECO_MAX_FANOUT)} {
                continue
            }
            lassign [[[$net getFirstOutput] getInst] getLocation] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no $pin net with room for [$inst getName]"
        }
        connect $inst $pin $best
        puts [format "%s %s on %s, driver %.1f um away" [$inst getName] $pin [$best getName] [expr {$best_distance / 1000.0}]]
    }
}

# the new registers join the core chain of the nearest frozen register, behind it
set nearest ""
lassign [[lindex $registers 0] getLocation] x y
foreach peer $core_registers {
    set next [lmap iterm [[[$peer findITerm Q] getNet] getITerms] {
        expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
    }]
    if {[llength $next] != 1} {
        continue
    }
    lassign [$peer getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $peer
        set nearest_next [lindex $next 0]
        set nearest_distance $distance
    }
}
set previous [[$nearest findITerm Q] getNet]
foreach inst $registers {
    connect $inst SCD $previous
    set previous [[$inst findITerm Q] getNet]
}
set follower [$nearest_next getInst]
connect $follower SCD $previous
puts "scan: [llength $registers] registers between [$nearest getName] and [$follower getName]"

# legal places for the new cells; every frozen cell stays where it is
set held {}
foreach inst [$block getInsts] {
    if {[lsearch $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# slew, capacitance and fanout, then hold at every corner, on the new cells
# and the nets that reach them; frozen cells keep their size and other nets
# stay as they are
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[lsearch $added $inst] < 0} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold {*}$::env(ECO_HOLD_ARGS) -verbose
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# figures of the change
set added_cells 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added_cells
    } elseif {[lrange [dict get $cells $name] 1 2] ne [$inst getLocation]} {
        incr moved
        puts "moved: $name from [lrange [dict get $cells $name] 1 2] to [$inst getLocation]"
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        puts "resized: $name from [lindex [dict get $cells $name] 0] to [[$inst getMaster] getName]"
    }
}

# nets whose pins changed or moved are routed again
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

set drc_report $::env(REPORTS_DIR)/5_5_functional_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    incr rounds
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_functional_eco_antennas.rpt]

# the chains as stitched now, for the scan shift run; a chain runs from each
# scan input to scan data pins through buffers, delay cells and the inverter
# pairs of timing repair
proc next_flop {net} {
    set nets [list [list $net 0 0]]
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net inverted depth
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                return $inst
            }
            if {[regexp {^sg13g2_(buf|dlygate4sd[0-9]|inv)_[0-9]+$} $master -> kind] && $depth < 40} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [list [$out getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return ""
}
set chain_report [open $::env(REPORTS_DIR)/5_5_scan_chains.rpt w]
puts $chain_report "chain clock     flops  wire_um  first  last"
set clocks $::env(SCAN_CHAIN_CLOCKS)
for {set chain 0} {$chain < [llength $clocks]} {incr chain} {
    set flop [next_flop [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]]
    if {$flop eq ""} {
        error "scan input $chain reaches no scan flop"
    }
    set first $flop
    set count 0
    set wire 0
    while {$flop ne ""} {
        set last $flop
        incr count
        set flop [next_flop [[$flop findITerm Q] getNet]]
        if {$flop ne ""} {
            lassign [$last getLocation] x0 y0
            lassign [$flop getLocation] x1 y1
            incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        if {$count > 100000} {
            error "scan chain $chain does not end"
        }
    }
    puts $chain_report [format "%-5d %-10s %5d %9d  %s  %s" $chain [lindex $clocks $chain] $count \
        [expr {$wire / 1000}] [string map {\\ {}} [$first getName]] [string map {\\ {}} [$last getName]]]
}
close $chain_report

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

set source [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $source]]
close $source
set report [open $::env(REPORTS_DIR)/5_5_functional_eco.rpt w]
puts $report "before the change"
puts $report [join $before \n]
puts $report "cells_added $added_cells"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
