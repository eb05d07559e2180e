foreach library $env(REPORT_LIBERTY) {
    read_liberty $library
}
read_verilog $env(REPORT_NETLIST)
link_design $env(REPORT_TOP)

# the flow's extraction names some scan-input nets like their buffers, and the
# netlist has no antenna diodes. Both show in the annotation count below.
suppress_msg 1648 1650 1652
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $env(REPORT_SPEF)] 1]
read_spef $env(REPORT_SPEF)
sta::set_path_divider /

# asynchronous clocks have no common period
suppress_msg 1010

set clock_tree_built 1
read_sdc $env(REPORT_SDC)

set facts [open $env(REPORT_FACTS) w]

proc plain {name} {
    string map {\\ {}} $name
}

# unannotated drivers
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set counts {unannotated 0 partial 0}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        dict set counts partial $count
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
        lappend unannotated [plain $pin]
    }
}
puts $facts "parasitics unannotated [dict get $counts unannotated] partial [dict get $counts partial]"

# early and late arrival of one clock's rising or either data edge, in ns
# after that clock's rising edge at its source
proc arrival {pin clock kind} {
    if {$pin eq ""} {
        return {- -}
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name rise_early rise_late fall_early fall_late]} continue
        if {$name ne $clock} continue
        set pairs [list [list $rise_early $rise_late]]
        if {$kind eq "data"} {
            lappend pairs [list $fall_early $fall_late]
        }
        foreach pair $pairs {
            lassign $pair first last
            if {$first eq "---" || $last eq "---"} continue
            lappend early [expr {$first - $edge}]
            lappend late [expr {$last - $edge}]
        }
    }
    if {![llength $early]} {
        return {- -}
    }
    list [format %.6f [tcl::mathfunc::min {*}$early]] [format %.6f [tcl::mathfunc::max {*}$late]]
}

proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

proc annotated {path} {
    foreach pin [$path pins] {
        if {[plain [get_full_name $pin]] in $::unannotated} {
            return 0
        }
    }
    return 1
}

# gray buses: name, launching and capturing registers
foreach {bus launch_pattern capture_pattern} $env(REPORT_BUSES) {
    set captures [get_cells -quiet $capture_pattern]
    puts $facts "bus $bus launch $launch_pattern capture $capture_pattern bits [llength $captures]"

    foreach capture $captures {
        set capture_name [get_full_name $capture]
        set data [get_pins -quiet "$capture_name/D"]
        set ends {}
        if {[llength $data]} {
            set ends [find_timing_paths -to $data -path_delay max -endpoint_path_count 8 -group_path_count 8]
        }
        set launches {}
        foreach end $ends {
            set start [get_property $end startpoint]
            set name [get_full_name [$start instance]]
            if {$name ni $launches} {
                lappend launches $name
            }
        }
        if {[llength $launches] != 1} {
            set found [expr {[llength $launches] ? [join [lsort $launches] ,] : "-"}]
            puts $facts "bit $bus $capture_name launch $found paths [llength $ends]"
            continue
        }

        set end [lindex $ends 0]
        set launch [[get_property $end startpoint] instance]
        set launch_clock [get_name [get_property $end startpoint_clock]]
        set capture_clock [get_name [get_property $end endpoint_clock]]
        set setup [format %.6f [sta::time_sta_ui [$end margin]]]
        set wired [annotated [$end path]]

        # a report of arrivals updates the search and frees the path ends
        lassign [arrival [clock_pin $launch] $launch_clock clock] launch_early launch_late
        lassign [arrival [clock_pin $capture] $capture_clock clock] capture_early capture_late
        lassign [arrival $data $launch_clock data] arrival_early arrival_late
        puts $facts [join [list bit $bus $capture_name launch [lindex $launches 0] paths [llength $ends] \
            launch_clock $launch_clock capture_clock $capture_clock \
            launch_early $launch_early launch_late $launch_late \
            capture_early $capture_early capture_late $capture_late \
            arrival_early $arrival_early arrival_late $arrival_late \
            setup $setup annotated $wired]]
    }
}

# slot strobe at its port
set strobe [get_ports -quiet slot_strobe]
set ends {}
if {[llength $strobe]} {
    set ends [find_timing_paths -to $strobe -path_delay max]
}
if {[llength $ends] == 1} {
    set end [lindex $ends 0]
    set clock [get_name [get_property $end startpoint_clock]]
    set register [get_full_name [[get_property $end startpoint] instance]]
    set wired [annotated [$end path]]
    lassign [arrival $strobe $clock data] early late
    puts $facts [join [list strobe slot_strobe register $register clock $clock \
        arrival_early $early arrival_late $late annotated $wired]]
} else {
    puts $facts "strobe slot_strobe paths [llength $ends]"
}

puts $facts end
close $facts
