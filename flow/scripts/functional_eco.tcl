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
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
    }]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# spare cells and tie nets are held against repair in the frozen layout; the
# hold is lifted for the change and put back after it
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_cells [$inst getName]
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets [$net getName]
    }
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# names from the netlists keep their brackets escaped in the database
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\ {}} $name
}

# a net of the plan is found under its own name, a port's, or escaped, as a
# register's; only the plan's new nets may be made
proc net_of {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [database_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    if {![regexp {^(eco_net_|tie_(hi|lo)_eco_)} $name] && ![dict exists $::new_outputs $name]} {
        error "no net $name in the layout"
    }
    return [odb::dbNet_create $block [database_name $name]]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_cell {name master} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL" || [$block findInst [database_name $name]] ne "NULL"} {
        error "cannot add $master $name"
    }
    set inst [odb::dbInst_create $block $cell [database_name $name]]
    lappend ::added $inst
    return $inst
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

# edits of the plan: the frozen gates that the change leaves without loads go,
# the new gates and registers come, and the changed registers' data pins move
# to the new logic
source $::env(ECO_PATCH_TCL)
set new_outputs {}
foreach register $eco_registers {
    dict set new_outputs [dict get [lindex $register 2] Q] 1
}
set added {}
set registers {}
set references {}

foreach name $eco_removed {
    odb::dbInst_destroy [find_cell $name]
}

foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [new_cell $name $master]
    foreach {pin net} $pins {
        connect $inst $pin [net_of $net]
    }
}

# new registers are scan flops, as the flow swaps them
foreach register $eco_registers {
    lassign $register name reference pins
    set inst [new_cell $name $::env(SCAN_FLOP_CELL)]
    foreach {pin net} $pins {
        connect $inst $pin [net_of $net]
    }
    lappend registers $inst
    dict lappend references $reference $inst
}

foreach edit $eco_reconnect {
    lassign $edit name pin net
    connect [find_cell $name] $pin [net_of $net]
}

# nets that lost every pin go with their wires
set emptied {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    lappend emptied [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}
puts "nets removed: [llength $emptied]"

# a buffer at an input pin that the change reads for the first time sits at
# the free sites nearest the pin, as every other pin buffer does
proc pin_of {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            return [lindex [$net getBTerms] 0]
        }
    }
    return ""
}
set pin_buffers {}
foreach inst $added {
    set bterm [pin_of $inst]
    if {$bterm eq ""} {
        continue
    }
    set box [$bterm getBBox]
    set die [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin]), [$die xMax] - 5000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin]), [$die yMax] - 5000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend pin_buffers $inst
}

# new cells start at the mean of the placed pins they connect to, those that
# reach only new cells in a later round; further rounds move each new cell to
# the mean of all its pins, so that a chain of new cells between distant
# frozen pins spreads along it
proc place_near {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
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

set movable [lmap inst $added {expr {[lsearch $pin_buffers $inst] >= 0 ? [continue] : $inst}}]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $movable {
        if {[$inst getPlacementStatus] eq "NONE"} {
            place_near $inst
        }
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $movable {
        place_near $inst
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "no place for [$inst getName]"
    }
}

# legal places for the new cells; every frozen cell stays where it is, and
# stays locked through the repairs, which may shift neighbours to make room
set frozen_status {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[lsearch $added $inst] < 0 && $status in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
        dict set frozen_status [$inst getName] $status
    }
}
proc legalize {} {
    detailed_placement
}
legalize
foreach inst $pin_buffers {
    $inst setPlacementStatus FIRM
}

# each new register on the nearest leaf of its clock tree with room under the
# fanout limit, now that it has its place; the plan chose the leaf from the
# place of a frozen register, which can be far from the new one's logic
proc sinks {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# only leaves whose sinks are all flip-flops take a new one: a leaf that drives
# clock gates or SRAM clock pins sits earlier in the tree
proc flop_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]] && [$net getFirstOutput] ne "NULL" && [flop_leaf $net]} {
        dict lappend leaves [clock_root $net] $net
    }
}
set leaf_moves 0
foreach inst $registers {
    set current [[$inst findITerm CLK] getNet]
    if {![string match clknet_leaf_* [$current getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set root [clock_root $current]
    if {![dict exists $leaves $root]} {
        continue
    }
    foreach net [dict get $leaves $root] {
        if {$net ne $current && [sinks $net] >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne $current} {
        connect $inst CLK $best
        incr leaf_moves
    }
}
puts "clock leaves chosen again by place: $leaf_moves registers"

# a register still far from its leaf moves among the leaf's other sinks, since
# the clock wire to it would otherwise set the leaf's slew; its data nets
# take the distance instead
set far_moves 0
set far_limit [expr {60 * [$block getDbUnitsPerMicron]}]
foreach inst $registers {
    set leaf [[$inst findITerm CLK] getNet]
    lassign [[[$leaf getFirstOutput] getInst] getLocation] px py
    lassign [$inst getLocation] x y
    if {abs($px - $x) + abs($py - $y) <= $far_limit} {
        continue
    }
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$leaf getITerms] {
        set peer [$iterm getInst]
        if {[$iterm isInputSignal] && $peer ne $inst} {
            lassign [$peer getLocation] qx qy
            incr sx $qx
            incr sy $qy
            incr count
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
        incr far_moves
    }
}
if {$far_moves > 0} {
    legalize
}
puts "registers moved beside their clock leaf: $far_moves"

# scan enable of each new register from the nearest net of frozen scan flops
# with room under the fanout limit

set enable_nets {}
foreach inst [$block getInsts] {
    if {[lsearch $registers $inst] >= 0 || ![string match $::env(SCAN_FLOP_CELL) [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
        dict set enable_nets [$net getName] $net
    }
}
foreach inst $registers {
    lassign [$inst getLocation] x y
    set best ""
    foreach net [dict values $enable_nets] {
        if {[sinks $net] >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no scan enable net with room for [$inst getName]"
    }
    connect $inst SCE $best
}

# each new register joins the chain right behind the frozen register of its
# clock and reset that the plan names, so that a chain keeps its domain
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
                return $iterm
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

# the chains of one clock must stay within one flop of each other, so each
# new register joins the shortest chain of its reference's clock, behind the
# nearest register of that chain on the same clock root that is no
# synchronizer stage
set chain_of {}
set chain_flops {}
set clocks $::env(SCAN_CHAIN_CLOCKS)
for {set chain 0} {$chain < [llength $clocks]} {incr chain} {
    set members {}
    set next [next_flop [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]]
    while {$next ne "" && [llength $members] < 100000} {
        set flop [$next getInst]
        lappend members $flop
        dict set chain_of [plain_name [$flop getName]] $chain
        set next [next_flop [[$flop findITerm Q] getNet]]
    }
    lappend chain_flops $members
}
set counts [lmap members $chain_flops {llength $members}]
set balanced {}
set chain_moves 0
dict for {name followers} $references {
    foreach inst $followers {
        if {![dict exists $chain_of $name]} {
            error "the reference $name of [$inst getName] is on no scan chain"
        }
        set home [dict get $chain_of $name]
        set target $home
        for {set chain 0} {$chain < [llength $clocks]} {incr chain} {
            if {[lindex $clocks $chain] eq [lindex $clocks $home] && [lindex $counts $chain] < [lindex $counts $target]} {
                set target $chain
            }
        }
        set reference $name
        if {$target != $home} {
            lassign [$inst getLocation] x y
            set root [clock_root [[$inst findITerm CLK] getNet]]
            set best ""
            foreach flop [lindex $chain_flops $target] {
                if {[lsearch $registers $flop] >= 0 || [string match *sync* [$flop getName]] || [string match *stage* [$flop getName]]} {
                    continue
                }
                if {[clock_root [[$flop findITerm CLK] getNet]] ne $root} {
                    continue
                }
                lassign [$flop getLocation] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $flop
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                set target $home
            } else {
                set reference [plain_name [$best getName]]
                incr chain_moves
            }
        }
        lset counts $target [expr {[lindex $counts $target] + 1}]
        dict lappend balanced $reference $inst
    }
}
set references $balanced
puts "scan: $chain_moves registers join another chain of their clock, chains now [join $counts { }]"

dict for {name followers} $references {
    set reference [find_cell $name]
    set next [next_flop [[$reference findITerm Q] getNet]]
    if {$next eq ""} {
        # the reference ends its chain: the new registers go in front of it
        set next [$reference findITerm SCD]
    }
    set previous [$next getNet]
    foreach inst $followers {
        connect $inst SCD $previous
        set previous [[$inst findITerm Q] getNet]
    }
    $next disconnect
    $next connect $previous
    puts "scan: [llength $followers] registers behind $name, before [plain_name [[$next getInst] getName]]"
}

# slew, capacitance and fanout, then hold in both modes at every corner, on
# the new cells and the nets that reach them; frozen cells keep their size
# and other nets stay as they are
proc touched_nets {} {
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {POWER GROUND} && !([dict exists $::connections $name]
            && [dict get $::connections $name] eq [net_pins $net])} {
            dict set touched $name 1
        }
    }
    return $touched
}

proc hold_frozen {} {
    set touched [touched_nets]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch $::added $inst] < 0} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

proc release_frozen {} {
    foreach inst [[ord::get_db_block] getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [[ord::get_db_block] getNets] {
        $net setDoNotTouch 0
    }
}

# the cells that are not release 2.0's, after repair added and removed some
proc collect_added {} {
    set ::added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::cells [$inst getName]]} {
            lappend ::added $inst
        }
    }
}

# the constraints are read again now that the new registers exist, so that
# the crossing bounds' cell patterns take in the new buffer bits
read_sdc $::env(ECO_FUNC_SDC)
set func_sdc $::env(RESULTS_DIR)/5_5_functional_eco.sdc
write_sdc -no_timestamp $func_sdc

# first round, before routing: slew, capacitance and fanout of the new nets,
# and setup on the new cells
estimate_parasitics -placement
hold_frozen
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
collect_added
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PLACED) {*}$::env(ECO_SETUP_TOOL_OPTIONS) -verbose
collect_added
release_frozen
legalize

# nets whose pins changed or moved since a snapshot are routed again
proc route_changed {snapshot stem} {
    set rerouted {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}
            || ([dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_pins $net])} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
    global_route -end_incremental
    set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    set rounds 0
    while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route -output_drc $drc_report -verbose 1
        incr rounds
    }
    return $rerouted
}

set rerouted [route_changed $connections 5_5_functional_eco_round1]

# second round, on the routed layout with wires estimated from its global
# routes: setup, then hold in both
# modes at every corner, on the new cells and the nets that reach them
global_route -start_incremental
estimate_parasitics -global_routing
set routed {}
foreach net [$block getNets] {
    dict set routed [$net getName] [net_pins $net]
}
hold_frozen
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_TOOL_OPTIONS) -verbose
collect_added
repair_timing -hold {*}$::env(ECO_HOLD_ARGS) -verbose
collect_added

# nets of functional paths with little setup slack take no hold buffer for
# the shift mode in the first pass, as in the flow's own hold stage
set guarded {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net isDoNotTouch] || $driver eq "NULL"} {
        continue
    }
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$pin ne "" && [get_property $pin slack_max] < $::env(ECO_FUNC_SETUP_GUARD)} {
        lappend guarded $net
    }
}
puts "nets guarded against shift-mode hold buffers: [llength $guarded]"

set_mode shift
read_sdc $::env(ECO_SHIFT_SDC)
foreach net $guarded {
    $net setDoNotTouch 1
}
repair_timing -hold {*}$::env(ECO_HOLD_ARGS) -verbose
collect_added
foreach net $guarded {
    $net setDoNotTouch 0
}
repair_timing -hold {*}$::env(ECO_HOLD_ARGS) -verbose
collect_added

# the first named mode replaced the functional one and its constraints, so
# they are read again in a mode of their own, as written before: read anew
# in a new mode, the port budgets lose the clock arrival that they count from
set_mode func
read_sdc $func_sdc
release_frozen
legalize

# tied pins of the new cells beyond the tie cells' reach, as the flow's own
# hold stage mends them; a new tie left without loads goes, and the new ties
# are legalized
source $::env(FLOW_SCRIPTS)/tie_reach.tcl
collect_added
foreach inst $added {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        puts "tie without loads removed: [$inst getName]"
        $inst setDoNotTouch 0
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
collect_added
legalize
foreach name $held_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
set rerouted [lsort -unique [concat $rerouted [route_changed $routed 5_5_functional_eco]]]

# figures of the change
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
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

# each new cell's distance from the frozen cells that it connects to
set distances [open $::env(REPORTS_DIR)/5_5_eco_cells.rpt w]
puts $distances "cell master x_um y_um mean_from_logic_um nearest_logic_um"
foreach inst $added {
    lassign [$inst getLocation] x y
    set sum 0
    set count 0
    set nearest -1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [dict exists $cells [$peer getName]]} {
                lassign [$peer getLocation] px py
                set reach [expr {abs($px - $x) + abs($py - $y)}]
                incr sum $reach
                incr count
                if {$nearest < 0 || $reach < $nearest} {
                    set nearest $reach
                }
            }
        }
    }
    set from [expr {$count > 0 ? $sum / $count / 1000.0 : -1}]
    puts $distances [format "%s %s %.2f %.2f %.1f %.1f" [plain_name [$inst getName]] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $from [expr {$nearest / 1000.0}]]
}
close $distances

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_functional_eco_antennas.rpt]

# the chains as stitched now, for the scan shift run
set chain_report [open $::env(REPORTS_DIR)/5_5_scan_chains.rpt w]
puts $chain_report "chain clock     flops  wire_um  first  last"
set clocks $::env(SCAN_CHAIN_CLOCKS)
for {set chain 0} {$chain < [llength $clocks]} {incr chain} {
    set next [next_flop [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]]
    if {$next eq ""} {
        error "scan input $chain reaches no scan flop"
    }
    set flop [$next getInst]
    set first $flop
    set count 0
    set wire 0
    while {$flop ne ""} {
        set last $flop
        incr count
        set next [next_flop [[$flop findITerm Q] getNet]]
        set flop [expr {$next eq "" ? "" : [$next getInst]}]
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
        [expr {$wire / 1000}] [plain_name [$first getName]] [plain_name [$last getName]]]
}
close $chain_report

dict for {name status} $frozen_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# the flow's final report reads the constraints with the new registers in
# the crossing bounds
file copy -force $func_sdc $::env(RESULTS_DIR)/6_1_fill.sdc


set source [open $::env(REPORTS_DIR)/5_5_functional_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $source]]
close $source
set report [open $::env(REPORTS_DIR)/5_5_functional_eco.rpt w]
puts $report "before the change"
puts $report [join $before \n]
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $eco_removed]"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
