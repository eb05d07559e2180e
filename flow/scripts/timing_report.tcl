source $::env(FLOORPLAN_SETTINGS)

# standard cells and macros over the core less the keep-out, fill left out
proc utilization {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            continue
        }
        set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}] x0 y0 x1 y1
    lassign $::floorplan(keepout) keep_x0 keep_y0 keep_x1 keep_y1
    set overlap [expr {max(0.0, min($keep_x1, $x1) - max($keep_x0, $x0)) * max(0.0, min($keep_y1, $y1) - max($keep_y0, $y0))}]
    return [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0) - $overlap)}]
}

# late clock arrival at every register and sram clock pin, by clock and corner
proc clock_tree_lines {} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set pins [get_full_name $pin] $pin
    }
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            foreach iterm [$inst getITerms] {
                if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    set name [$inst getName]/[[$iterm getMTerm] getName]
                    dict set pins $name [get_pins $name]
                    dict set macro_pins $name 1
                }
            }
        }
    }
    set lines {}
    foreach corner {slow fast} {
        set arrivals {}
        foreach pin [dict values $pins] {
            with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
            if {![regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
                continue
            }
            set macro [dict exists $macro_pins [get_full_name $pin]]
            dict lappend arrivals $clock [list $late $macro]
        }
        dict for {clock values} $arrivals {
            set times {}
            set macro_times {}
            foreach value $values {
                lassign $value late macro
                lappend times $late
                if {$macro} {
                    lappend macro_times $late
                }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set line [format "clock %-9s corner %-4s sinks %5d macro_pins %2d min_ns %.3f max_ns %.3f skew_ns %.3f insertion_ns %.3f" \
                $clock $corner [llength $times] [llength $macro_times] $low $high [expr {$high - $low}] $high]
            if {[llength $macro_times] > 0} {
                append line [format " macro_min_ns %.3f macro_max_ns %.3f" \
                    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
            }
            lappend lines $line
        }
    }
    return $lines
}

proc timing_report {stage} {
    set reports $::env(REPORTS_DIR)

    set trees [open $reports/${stage}_clock_trees.rpt w]
    foreach line [clock_tree_lines] {
        puts $trees $line
    }
    close $trees

    # hold into the sram inputs, every pin at both corners
    set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"]
    set sram_worst {}
    foreach corner {slow fast} {
        report_checks -path_delay min -corner $corner -to $sram_pins -group_path_count 5000 -endpoint_path_count 1 \
            -format end -digits 3 > $reports/${stage}_hold_sram_$corner.rpt
        set worst [find_timing_paths -to $sram_pins -path_delay min -corner $corner -group_path_count 1]
        if {$worst eq {}} {
            error "no hold path into the sram inputs at the $corner corner"
        }
        dict set sram_worst $corner [get_property [lindex $worst 0] slack]
    }

    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK" && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            incr cells
        }
    }

    set summary [open $reports/${stage}_summary.rpt w]
    puts $summary "cells $cells"
    puts $summary [format "utilization_pct %.2f" [utilization]]
    foreach corner {slow fast} {
        puts $summary [format "setup_wns_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
        puts $summary [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
        puts $summary [format "hold_wns_%s_ns %.3f" $corner [worst_slack -min -corner $corner]]
        puts $summary [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
        puts $summary [format "sram_hold_wns_%s_ns %.3f" $corner [dict get $sram_worst $corner]]
    }
    close $summary
    puts "[string map {_ " "} $stage]:"
    puts [exec cat $reports/${stage}_summary.rpt $reports/${stage}_clock_trees.rpt]

    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew capacitance fanout} \
            -digits 3 > $reports/${stage}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 > $reports/${stage}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
