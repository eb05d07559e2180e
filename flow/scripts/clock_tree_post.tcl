# a clock port whose tree root drives more than the fanout limit gets one
# level more, its loads split by place among as many buffers as it needs
set block [ord::get_db_block]
foreach clock [concat $::env(TRUNK_CLOCK) $::env(TREE_CLOCKS)] {
    set net [[$block findBTerm $clock] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    set count [llength $loads]
    if {$count <= $::env(CTS_CLUSTER_SIZE)} {
        continue
    }
    set groups [expr {($count + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
    set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $ordered [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set pins [lmap load $part {get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]}]
        insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -load_pins $pins -buffer_name ${clock}_root -net_name ${clock}_root
    }
    puts "$clock: $count loads at the port, split among $groups buffers"
}
detailed_placement

# port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that it stands
set ::clock_tree_built 1
read_sdc $::env(TIMING_CONSTRAINTS)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/4_placement_faults.rpt
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/timing_report.tcl
timing_report 4_cts
