# every path between two functional clocks must end under a set_max_delay, and
# none may keep a hold check; run by 'make check-bounds' on a netlist
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk pclk}
set bounded 0
set unbounded 0
set held 0
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} {
            continue
        }
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            if {[$end is_path_delay]} {
                incr bounded
            } else {
                incr unbounded
                puts "unbounded: $from to $to at [get_full_name [$end pin]]"
            }
        }
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                      -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            incr held
            puts "hold check: $from to $to at [get_full_name [$end pin]]"
        }
    }
}

puts "crossing endpoints: $bounded bounded, $unbounded unbounded, $held with a hold check"
if {$bounded == 0 || $unbounded > 0 || $held > 0} {
    exit 1
}
