# libraries of every corner and a routed database
proc read_routed {database} {
    define_corners {*}$::env(ECO_CORNERS)
    foreach corner $::env(ECO_CORNERS) {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
    read_db $database

    # the platform's wire estimates lower most via resistances in the database
    # to a tenth; the extraction takes the technology LEF's values back, as
    # sign-off does
    set tech [ord::get_db_tech]
    set source [open $::env(TECH_LEF)]
    set layer ""
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            continue
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            set cut [$tech findLayer $layer]
            if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                $cut setResistance $ohms
            }
        }
    }
    close $source
    define_process_corner -ext_model_index 0 X
}

proc extract_routed {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/$name.spef
    read_spef $::env(OBJECTS_DIR)/$name.spef
}

# worst slack and failing hold ends of the loaded mode at each corner
proc slack_lines {mode} {
    set lines {}
    foreach corner $::env(ECO_CORNERS) {
        set failing [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        lappend lines [format "%-5s %-4s setup_ns %7.3f hold_ns %7.3f hold_failing %4d" $mode $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [llength $failing]]
    }
    return $lines
}
