# flat timing of the routed block at its ports, one corner, for the view check
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_db $::env(FLAT_DB)

# port delays stay plain clock-relative ones, so that each pass below can
# replace them
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# the Liberty table point that the check compares with
set slew $::env(FLAT_SLEW)
set load $::env(FLAT_LOAD)
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set file [open $::env(FLAT_OUT) w]
puts $file "# corner $::env(FLAT_CORNER) slew_ns $slew load_pf $load"
puts $file "# kind port clock edge transition value_ns other_end"

# the Liberty model names the clock by its pin
proc clock_pin {clock} {
    set sources [$clock sources]
    if {[llength $sources] != 1} {
        error "[get_name $clock] has [llength $sources] source pins, one expected"
    }
    get_full_name [lindex $sources 0]
}

proc edge_time {clock edge} {
    lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]
}

# latency of the capturing clock pin, also where a path delay ignores it
proc capture_latency {end clock edge} {
    if {![$end is_path_delay]} {
        return [$end target_clk_delay]
    }
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} {
        error "[get_full_name [$end pin]]: path delay without a capturing clock path"
    }
    set latency [expr {[$clock_path arrival] - [edge_time $clock $edge]}]
    if {$latency < 0 || $latency > [sta::time_ui_sta [get_property $clock period]]} {
        error "[get_full_name [$end pin]]: capturing clock latency $latency out of range"
    }
    return $latency
}

# setup and hold of an input port: each check against the clock pin, the
# worst over the port's endpoints. A path delay from a reset pin counts as a
# setup check against its register's clock, as in a timing model.
proc input_figures {file port clock} {
    set name [get_full_name $port]
    set clock_name [clock_pin $clock]
    foreach edge {rise fall} {
        foreach transition {rise fall} {
            foreach side {max min} {
                set worst ""
                set other ""
                foreach end [find_timing_paths -${transition}_from $port -${edge}_to $clock -path_delay $side \
                                 -group_path_count 100000 -endpoint_path_count 1] {
                    if {[$end is_unconstrained]} {
                        continue
                    }
                    set latency [capture_latency $end $clock $edge]
                    set arrival [$end data_arrival_time]
                    set margin [$end margin]
                    if {$side eq "max"} {
                        set value [expr {$arrival - $latency + $margin}]
                    } else {
                        set value [expr {$latency + $margin - $arrival}]
                    }
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                        set other [get_full_name [$end pin]]
                    }
                }
                if {$worst ne ""} {
                    set kind [expr {$side eq "max" ? "setup" : "hold"}]
                    puts $file [format "%s %s %s %s %s %.6f %s" $kind $name $clock_name $edge $transition \
                                    [sta::time_sta_ui $worst] $other]
                }
            }
        }
    }
}

# clock to output, latest and earliest, from the clock edge at its pin
proc output_figures {file port clock} {
    set name [get_full_name $port]
    set clock_name [clock_pin $clock]
    foreach edge {rise fall} {
        foreach transition {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
                    continue
                }
                set end [lindex $ends 0]
                set value [expr {[$end data_arrival_time] - [edge_time $clock $edge]}]
                set start [get_property $end startpoint]
                set kind [expr {$side eq "max" ? "late" : "early"}]
                set related $clock_name

                # a path from an input port is a combinational arc of the model
                if {[$start is_top_level_port]} {
                    set kind "through_$kind"
                    set related [get_full_name $start]
                }
                puts $file [format "%s %s %s %s %s %.6f %s" $kind $name $related $edge $transition \
                                [sta::time_sta_ui $value] [get_full_name $start]]
            }
        }
    }
}

# insertion delay of the tree, earliest and latest over its register clock pins
proc tree_figures {file clock} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach transition {rise fall} {
        set edge [edge_time $clock $transition]
        foreach side {min max} {
            set worst ""
            foreach pin $pins {
                set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $side]
                if {$path eq "NULL" || $path eq ""} {
                    continue
                }
                set arrival [expr {[$path arrival] - $edge}]
                if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} {
                    set worst $arrival
                    set other [get_full_name $pin]
                }
            }
            if {$worst eq ""} {
                error "[get_name $clock]: no arrival at its register clock pins"
            }
            puts $file [format "%s_clock_tree_path %s - - %s %.6f %s" $side [clock_pin $clock] $transition \
                            [sta::time_sta_ui $worst] $other]
        }
    }
}

# one pass per clock, with every port delay against that clock
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    tree_figures $file $clock
    foreach port $inputs {
        input_figures $file $port $clock
    }
    foreach port $outputs {
        output_figures $file $port $clock
    }
}
puts $file "# end"
close $file
