# abstract and pin list
if {$::env(VIEW) eq "abstract"} {
    read_db $::env(VIEWS_DB)
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
    set lines {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
            set gaps [list south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}] \
                           west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}]]
            set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
            set along [expr {$edge in {south north} ? $x : $y}]
            lappend lines [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
        }
    }
    set file [open $::env(VIEWS_PINS) w]
    puts $file [format "%-6s %-16s %-7s %-7s %10s %10s" edge pin dir layer x_um y_um]
    foreach line [lsort -index 0 [lsort -real -index 1 $lines]] {
        lassign $line edge along name direction layer x y
        puts $file [format "%-6s %-16s %-7s %-7s %10.3f %10.3f" $edge $name $direction $layer $x $y]
    }
    close $file
    exit
}

# parasitics of the routed metal, one extraction with the platform's rules
if {$::env(VIEW) eq "extract"} {
    read_db $::env(VIEWS_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RULES)
    write_spef $::env(VIEWS_OUT)
    exit
}

# timing model of one corner, or the constraints of one mode as timed. The
# bad view of the check loads two corners into one session on purpose.
if {$::env(VIEW) eq "two_corners"} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library $::env(VIEWS_LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $library
        }
    }
} else {
    foreach library $::env(VIEWS_LIBS) {
        read_liberty $library
    }
}
read_db $::env(VIEWS_DB)

# port budgets count from the built tree, as after the flow's clock tree stage
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {$::env(VIEW) eq "two_corners"} {
    read_spef -corner slow $::env(VIEWS_SPEF_SLOW)
    read_spef -corner fast $::env(VIEWS_SPEF_FAST)
} else {
    read_spef $::env(VIEWS_SPEF)
}

# the helper functions of the constraints are resolved here, so the hand-off
# constraints stand alone
if {[string match sdc_* $::env(VIEW)]} {
    write_sdc -no_timestamp $::env(VIEWS_OUT)
    exit
}
set_propagated_clock [all_clocks]

# the model would otherwise carry the source latency into every arc
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
set model $::env(VIEWS_MODEL)
set names [list -library_name [file rootname [file tail $model]] -cell_name [[ord::get_db_block] getName]]
if {$::env(VIEW) eq "two_corners"} {
    write_timing_model {*}$names -corner fast $model
} else {
    write_timing_model {*}$names $model
}
