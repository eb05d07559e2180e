# spare groups: the mix of one group and the proc that places a group at a
# point, shared by the groups over the rows and the groups beside the units
source $::env(FLOW_SCRIPTS)/site_map.tcl

set block [ord::get_db_block]
set db [ord::get_db]
# the low tie of the shared tie cells
set tie_name {}
foreach {kind name pin} $::env(SHARED_TIE_CELLS) {
    if {$kind eq "lo"} {
        lassign [list $name $pin] tie_name tie_pin
    }
}
set tie_master [$db findMaster $tie_name]
if {$tie_master eq "NULL"} {
    error "tie cell $tie_name not found"
}

# the mix of one group, widest first, so that the small cells fill round the flops
set mix {}
foreach {name count} $::env(SPARE_MIX) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name not found"
    }
    lappend mix [list $master $count [$master getWidth]]
}
set mix [lsort -integer -decreasing -index 2 $mix]

# groups already in the block count, so that a later call numbers on
if {![info exists ::spare_groups]} {
    set ::spare_groups {}
}
set ::spare_first_index 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
        set ::spare_first_index [expr {max($::spare_first_index, [scan $number %d] + 1)}]
    }
}

proc spare_group {block mix tie_master tie_pin cx cy} {
    set index [expr {$::spare_first_index + [llength $::spare_groups]}]
    set group [format spare_g%02d $index]
    set inputs {}
    set x0 {}
    foreach entry $mix {
        lassign $entry master count
        set cell [regsub {^sg13g2_} [$master getName] {}]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${group}_${cell}_$k]
            site_map::place $inst $cx $cy
            set box [$inst getBBox]
            if {$x0 eq {}} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }
    set gx [expr {($x0 + $x1) / 2}]
    set gy [expr {($y0 + $y1) / 2}]
    for {set start 0; set k 0} {$start < [llength $inputs]} {incr start $::env(TIE_MAX_FANOUT); incr k} {
        set tie [odb::dbInst_create $block $tie_master tie_${group}_$k]
        site_map::place $tie $gx $gy
        set net [odb::dbNet_create $block tie_${group}_${k}_net]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $start [expr {$start + $::env(TIE_MAX_FANOUT) - 1}]] {
            $iterm connect $net
        }
    }
    lappend ::spare_groups [list $group $gx $gy [llength $inputs]]
    return [list $gx $gy]
}

