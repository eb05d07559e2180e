source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOORPLAN_SETTINGS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reports $::env(REPORTS_DIR)

# cells by kind
foreach kind {cells macros buffers inverters fill taps ties scan_ties scan_flops other_flops clock_gates} {
    set count($kind) 0
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        incr count(macros)
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr count(cells)
    switch -glob -- $name {
        sg13g2_buf_* { incr count(buffers) }
        sg13g2_inv_* { incr count(inverters) }
        sg13g2_fill_* - sg13g2_decap_* { incr count(fill) }
        sg13g2_tie* {
            incr count(ties)
            if {[string match scan_tie_* [$inst getName]]} {
                incr count(scan_ties)
            }
        }
        sg13g2_sdf* { incr count(scan_flops) }
        sg13g2_df* - sg13g2_dlh* - sg13g2_dll* { incr count(other_flops) }
        sg13g2_slgcp_* - sg13g2_lgcp_* { incr count(clock_gates) }
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr count(taps)
    }
    if {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set logic [expr {$count(cells) - $count(buffers) - $count(fill) - $count(taps)}]

# utilization over the core less the keep-out
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
lassign $::floorplan(keepout) keep_x0 keep_y0 keep_x1 keep_y1
set overlap_x [expr {max(0.0, min($keep_x1, $core_x1) - max($keep_x0, $core_x0))}]
set overlap_y [expr {max(0.0, min($keep_y1, $core_y1) - max($keep_y0, $core_y0))}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $overlap_x * $overlap_y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# scan enable tree, port to flops and clock gates
set nets [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
set scan_buffers 0
set scan_sinks 0
set scan_levels 0
set scan_fanout 0
while {[llength $nets] > 0} {
    incr scan_levels
    set next {}
    foreach net $nets {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
        set scan_fanout [expr {max($scan_fanout, [llength $loads])}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr scan_sinks
                continue
            }
            incr scan_buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}

# slack
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
set setup_fast [worst_slack -max -corner fast]

# hold into the sram inputs, per macro and corner
set sram_lines {}
set sram_worst(slow) 1e9
set sram_worst(fast) 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set line [format "%-28s" [$inst getName]]
    foreach corner {slow fast} {
        set ends [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
        if {$ends eq {}} {
            append line [format "  %-8s %8s %-24s" $corner - -]
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set pin [get_full_name [get_property $end endpoint]]
        set sram_worst($corner) [expr {min($sram_worst($corner), $slack)}]
        append line [format "  %-8s %8.3f %-24s" $corner $slack [lindex [split $pin /] end]]
    }
    lappend sram_lines $line
}

# reports
set summary [open $reports/3_place_summary.rpt w]
foreach channel [list stdout $summary] {
    puts $channel "cells $count(cells) (logic without buffers, fill and taps $logic)"
    puts $channel "  buffers $count(buffers), inverters $count(inverters), fill $count(fill), taps $count(taps)"
    puts $channel "  ties $count(ties) (scan data ties $count(scan_ties)), scan flops $count(scan_flops), other flops $count(other_flops), clock gates $count(clock_gates)"
    puts $channel "scan enable tree: $scan_buffers buffers and inverters in $scan_levels levels to $scan_sinks pins, fanout $scan_fanout at most"
    puts $channel "macros $count(macros)"
    puts $channel [format "cell area %.1f um2, macro area %.1f um2, core less keep-out %.1f um2" $cell_area $macro_area $core_area]
    puts $channel [format "utilization %.2f %%" $utilization]
    puts $channel [format "setup slow: wns %.3f ns, tns %.3f ns" $setup_wns $setup_tns]
    puts $channel [format "setup fast: wns %.3f ns" $setup_fast]
    puts $channel [format "hold slow: wns %.3f ns; hold fast: wns %.3f ns (ideal clocks)" $hold_slow $hold_fast]
    puts $channel [format "hold into sram inputs: slow %.3f ns, fast %.3f ns" $sram_worst(slow) $sram_worst(fast)]
    foreach line $sram_lines {
        puts $channel "  $line"
    }
}
close $summary

set json [open $reports/3_place_summary.json w]
puts $json "\{"
puts $json "  \"cells\": $count(cells),"
puts $json "  \"cells_without_buffers_fill_taps\": $logic,"
puts $json "  \"buffers\": $count(buffers),"
puts $json "  \"ties\": $count(ties),"
puts $json "  \"scan_ties\": $count(scan_ties),"
puts $json "  \"scan_flops\": $count(scan_flops),"
puts $json "  \"other_flops\": $count(other_flops),"
puts $json "  \"clock_gates\": $count(clock_gates),"
puts $json "  \"scan_enable_buffers\": $scan_buffers,"
puts $json "  \"scan_enable_levels\": $scan_levels,"
puts $json [format "  \"cell_area_um2\": %.1f," $cell_area]
puts $json [format "  \"macro_area_um2\": %.1f," $macro_area]
puts $json [format "  \"utilization_pct\": %.2f," $utilization]
puts $json [format "  \"setup_wns_slow_ns\": %.3f," $setup_wns]
puts $json [format "  \"setup_tns_slow_ns\": %.3f," $setup_tns]
puts $json [format "  \"hold_wns_slow_ns\": %.3f," $hold_slow]
puts $json [format "  \"hold_wns_fast_ns\": %.3f," $hold_fast]
puts $json [format "  \"sram_hold_wns_slow_ns\": %.3f," $sram_worst(slow)]
puts $json [format "  \"sram_hold_wns_fast_ns\": %.3f" $sram_worst(fast)]
puts $json "\}"
close $json

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $reports/3_place_setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -format end -digits 3 \
    > $reports/3_place_setup_slow_ends.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 > $reports/3_place_hold_$corner.rpt
    set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"]
    report_checks -path_delay min -corner $corner -to $sram_pins -group_path_count 40 -format end -digits 3 \
        > $reports/3_place_hold_sram_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
