set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# clock of every scan flop, traced from the clock ports through buffers,
# inverters and clock gates
proc trace_clock {net clock} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match $::env(SCAN_CHAIN_FLOPS) $master] && $pin eq "CLK"} {
            dict set ::scan_clock [$inst getName] $clock
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master] || ([regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    trace_clock [$output getNet] $clock
                }
            }
        }
    }
}

set ::scan_clock {}
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
foreach clock [lsort -unique $chain_clocks] {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $clock of a scan chain not found"
    }
    trace_clock [$bterm getNet] $clock
}

set members {}
foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_CHAIN_FLOPS) [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $::scan_clock $name]} {
        error "scan flop $name is clocked by none of the chain clocks"
    }
    lassign [$inst getLocation] x y
    dict lappend members [dict get $::scan_clock $name] [list $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# order by location: strips east to west, an even count of them so that the
# chain starts and ends at the west side, near the scan ports
proc serpentine {flops} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set area [expr {max(($x1 - $x0) * ($y1 - $y0), 1.0)}]
    set pitch [expr {1.5 * sqrt($area / [llength $flops])}]
    set strips [expr {max(2, 2 * round(($y1 - $y0) / (2 * $pitch)))}]
    set height [expr {max(($y1 - $y0) / $strips, 1e-3)}]
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        set strip [expr {min($strips - 1, int(($y - $y0) / $height))}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $name $x $y]
    }
    return [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
}

# chains that share a clock take its flops in bands from south to north, equal in count
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all -exact $chain_clocks $clock]]
    set flops [lsort -real -index 2 [dict get $members $clock]]
    set total [llength $flops]
    set start 0
    for {set part 0} {$part < $count} {incr part} {
        set end [expr {($part + 1) * $total / $count}]
        dict lappend chains $clock [serpentine [lrange $flops $start [expr {$end - 1}]]]
        set start $end
    }
}

# a synchronizer stage never ends a chain, since scan_out would then be a second
# path out of the first stage; the last other flop takes its place at the end
# a flop whose reset pin is tied off holds an unknown value after reset, and at
# a chain's tail that value would reach scan_out
proc has_reset {block name} {
    set net [[[$block findInst $name] findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc move_tail {block ordered pattern} {
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $ordered $index 2]
        if {![string match $pattern $name] && [has_reset $block $name]} {
            break
        }
    }
    if {$index < 0} {
        error "a scan chain holds no flop with a reset outside the synchronizer stages"
    }
    return [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
}

# stitching: scan_in through its pin buffer, each SCD from the Q before it,
# scan_out through its pin buffer; the tie cells that held SCD and scan_out low go
proc remove_tie {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc pin_buffer {block port} {
    set inst [$block findInst "pinbuf_[regsub -all {\[(\d+)\]} $port {_\1}]"]
    if {$inst eq "NULL"} {
        error "port $port has no pin buffer"
    }
    return $inst
}

set report_lines {}
set used {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set index [expr {[dict exists $used $clock] ? [dict get $used $clock] : 0}]
    dict set used $clock [expr {$index + 1}]
    set ordered [move_tail $block [lindex [dict get $chains $clock] $index] $::env(SCAN_TAIL_EXCLUDE)]

    set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan ports of chain $chain not found"
    }
    set buffer [pin_buffer $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    set previous [[$buffer findITerm X] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_net_$chain]
        [$buffer findITerm X] connect $previous
    }

    set length 0.0
    set last_x [expr {[[$in_port getBBox] xMin] / $dbu}]
    set last_y [expr {[[$in_port getBBox] yMin] / $dbu}]
    foreach flop $ordered {
        lassign $flop strip key name x y
        set inst [$block findInst $name]
        set scan_data [$inst findITerm SCD]
        set old [$scan_data getNet]
        if {$old ne "NULL"} {
            $scan_data disconnect
            remove_tie $old
        }
        $scan_data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_q_${chain}_[incr unnamed]]
            $output connect $previous
        }
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }

    set buffer [pin_buffer $block "$::env(SCAN_OUT_PORT)\[$chain\]"]
    $buffer setDoNotTouch 0
    set old [[$buffer findITerm A] getNet]
    if {$old ne "NULL"} {
        [$buffer findITerm A] disconnect
        remove_tie $old
    }
    [$buffer findITerm A] connect $previous
    $buffer setDoNotTouch 1
    set length [expr {$length + abs([[$out_port getBBox] xMin] / $dbu - $last_x) + abs([[$out_port getBBox] yMin] / $dbu - $last_y)}]

    lappend report_lines [format "%-5d %-9s %6d %9.0f  %s  %s" $chain $clock [llength $ordered] $length \
        [string map {\\ {}} [lindex $ordered 0 2]] [string map {\\ {}} [lindex $ordered end 2]]]
}

global_connect

source $::env(FLOW_SCRIPTS)/spare_units.tcl
source $::env(FLOW_SCRIPTS)/share_ties.tcl
global_connect

set left [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_tie_*]]
if {$left > 0} {
    error "$left scan data tie cells are left after stitching"
}

set report [open $::env(REPORTS_DIR)/3_3_scan_chains.rpt w]
puts $report "chain clock     flops  wire_um  first  last"
foreach line $report_lines {
    puts $report $line
}
close $report
puts "[llength $chain_clocks] scan chains stitched"
foreach line $report_lines {
    puts "  $line"
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
