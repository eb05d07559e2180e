source $::env(FLOW_SCRIPTS)/site_map.tcl

# shared tie cells. The floorplan's tie repair gives every tied pin a tie cell of
# its own, so that global placement sees short two-pin nets. Once the cells
# have their places, those ties go, and the tied pins are gathered again: each
# new tie drives at most TIE_MAX_FANOUT pins, all within TIE_REACH less
# TIE_PLACE_MARGIN of it (x plus y). The tie is placed and fixed at the free
# sites nearest the middle of its pins (a tie at macro pins lies out of the
# macro's halo so), and the pins that it takes are measured from there; the
# margin covers the difference between the pin centres measured here and by
# the floorplan check. The spare cells' inputs, held by ties of their own group
# until now, are gathered with the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(TIE_MAX_FANOUT)
set reach [expr {round(($::env(TIE_REACH) - $::env(TIE_PLACE_MARGIN)) * $dbu)}]
set core [$block getCoreArea]
site_map::build $block 40 fixed

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set report [open $::env(REPORTS_DIR)/3_3_ties.rpt w]
foreach {kind tie_name tie_pin} $::env(SHARED_TIE_CELLS) {
    set master [$db findMaster $tie_name]
    if {$master eq "NULL"} {
        error "tie cell $tie_name not found"
    }

    # every tied pin, and the old ties gone
    set loads {}
    set old 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getBTerms]] > 0} {
                error "tie cell [$inst getName] drives a port"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lassign [pin_centre $iterm] x y
                    lappend loads [list $iterm $x $y]
                    $iterm disconnect
                }
            }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr old
    }

    # gathered in bands of one reach, west to east in each: a pin starts a
    # group, which takes the nearest others within reach of it
    set band [expr {max(1, $reach)}]
    set keyed {}
    foreach load $loads {
        lassign $load iterm x y
        lappend keyed [list [expr {$y / $band}] $x $y $iterm]
    }
    set left [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set groups {}
    while {[llength $left] > 0} {
        lassign [lindex $left 0] seed_band sx sy
        set near {}
        set index 0
        foreach entry $left {
            lassign $entry b x y
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance <= $reach} {
                lappend near [list $index $distance]
            }
            incr index
        }
        set near [lrange [lsort -integer -index 1 $near] 0 [expr {$fanout - 1}]]
        set members [lmap entry $near {lindex $left [lindex $entry 0]}]

        # the tie at the middle of its pins, if all of them stay within reach
        set xs [lmap member $members {lindex $member 1}]
        set ys [lmap member $members {lindex $member 2}]
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        # then at the row position nearest that; the pins out of reach of it
        # wait for a later group. Should the first pin be one of them, the
        # tie goes to the row position nearest that pin instead.
        foreach centre [list [list $cx $cy] [list $sx $sy]] {
            lassign [site_map::find {*}$centre [$master getWidth] [$master getHeight]] row site_x distance
            if {$row < 0} {
                error "no free sites for a tie cell"
            }
            lassign [lindex [site_map::rows] $row] site_y x0 x1 site_width orient
            set tx [expr {$site_x + [$master getWidth] / 2}]
            set ty [expr {$site_y + [$master getHeight] / 2}]
            set kept_near {}
            foreach entry $near {
                lassign [lindex $left [lindex $entry 0]] b x y
                if {abs($x - $tx) + abs($y - $ty) <= $reach} {
                    lappend kept_near $entry
                }
            }
            if {[lindex $kept_near 0 0] == [lindex $near 0 0]} {
                break
            }
        }
        if {[lindex $kept_near 0 0] != [lindex $near 0 0]} {
            error [format "tie pin at %.1f %.1f um lies over the tie reach from every row" \
                [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]]
        }
        set near $kept_near
        set kept [lmap entry $near {lindex $left [lindex $entry 0]}]
        site_map::take $row $site_x [$master getWidth]
        lappend groups [list $tx $ty $kept $orient]

        set taken [lsort -integer -decreasing [lmap entry $near {lindex $entry 0}]]
        foreach index $taken {
            set left [lreplace $left $index $index]
        }
    }

    # a group with room gives its pins, where each can go, to the nearest
    # other groups with room whose tie lies within reach of it, the smallest
    # groups first
    set sizes [lmap group $groups {llength [lindex $group 2]}]
    set order [lsort -integer -indices $sizes]
    foreach g $order {
        set members [lindex $groups $g 2]
        if {[llength $members] == 0 || [llength $members] >= $fanout} {
            continue
        }
        set moves {}
        set room [lmap group $groups {expr {$fanout - [llength [lindex $group 2]]}}]
        foreach member $members {
            lassign $member b x y
            set best -1
            set best_distance 0
            for {set h 0} {$h < [llength $groups]} {incr h} {
                if {$h == $g || [lindex $room $h] <= 0 || [llength [lindex $groups $h 2]] == 0} {
                    continue
                }
                lassign [lindex $groups $h] hx hy
                set distance [expr {abs($x - $hx) + abs($y - $hy)}]
                if {$distance <= $reach && ($best < 0 || $distance < $best_distance)} {
                    set best $h
                    set best_distance $distance
                }
            }
            if {$best < 0} {
                set moves {}
                break
            }
            lset room $best [expr {[lindex $room $best] - 1}]
            lappend moves [list $best $member]
        }
        if {$moves eq {}} {
            continue
        }
        foreach move $moves {
            lassign $move h member
            lset groups $h 2 [concat [lindex $groups $h 2] [list $member]]
        }
        lset groups $g 2 {}
    }

    set count 0
    set largest 0
    set farthest 0
    foreach group $groups {
        lassign $group cx cy members orient
        if {[llength $members] == 0} {
            continue
        }
        set name tie_${kind}_$count
        set tie [odb::dbInst_create $block $master $name]
        $tie setOrient $orient
        $tie setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $tie setPlacementStatus FIRM
        # a net never takes the name of a cell, which a netlist cannot hold
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $tie_pin] connect $net
        foreach member $members {
            lassign $member b px py iterm
            $iterm connect $net
            set farthest [expr {max($farthest, abs($px - $cx) + abs($py - $cy))}]
        }
        # the resizer would otherwise gather the ties again, or buffer their nets,
        # by rules of its own
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        set largest [expr {max($largest, [llength $members])}]
        incr count
    }
    puts $report [format "tie_%s %s: %d pins, %d ties before, %d after, largest fanout %d, farthest pin %.1f um" \
        $kind $tie_name [llength $loads] $old $count $largest [expr {$farthest / double($dbu)}]]
    puts [format "shared ties: %s, %d pins on %d ties (were %d), largest fanout %d, farthest pin %.1f um" \
        $tie_name [llength $loads] $count $old $largest [expr {$farthest / double($dbu)}]]
}
close $report

# the spare gates are held from here on, so that no repair takes or sizes them;
# the spare flops stay free, since the clock tree builder stops at a held flop
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
