# tie cells on the routed database: a tied pin that legalization and repair
# moved beyond TIE_REACH of its tie (x plus y; a macro pin at its centre, a
# standard cell at the cell's centre, as the floorplan check measures) moves to
# the nearest tie of its kind with room, within TIE_REACH less
# TIE_ECO_MARGIN; where none has room, a new tie cell goes beside the pin. The
# ECO stage then legalizes the new cells and routes the changed nets again.
set tie_block [ord::get_db_block]
set tie_reach [expr {round($::env(TIE_REACH) * [$tie_block getDbUnitsPerMicron])}]
set tie_near [expr {round(($::env(TIE_REACH) - $::env(TIE_ECO_MARGIN)) * [$tie_block getDbUnitsPerMicron])}]

proc tie_point {iterm} {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] getType] eq "BLOCK" ? [$iterm getBBox] : [$inst getBBox]}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tie_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every tie cell with its kind, place and load count
set ties {}
set far {}
foreach {kind tie_name tie_pin} $::env(SHARED_TIE_CELLS) {
    foreach inst [$tie_block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_name} {
            continue
        }
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [tie_centre $inst] tx ty
        set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm $tie_pin]]
        dict set ties [$inst getName] [list $kind $tx $ty [llength $loads] $net]
        foreach iterm $loads {
            lassign [tie_point $iterm] x y
            if {abs($x - $tx) + abs($y - $ty) > $tie_reach} {
                lappend far [list $iterm $kind $x $y $net]
            }
        }
    }
}

set moved 0
set created 0
foreach entry $far {
    lassign $entry iterm kind x y old
    set best {}
    set best_distance 0
    dict for {name tie} $ties {
        lassign $tie tie_kind tx ty count
        if {$tie_kind ne $kind || $count >= $::env(TIE_MAX_FANOUT)} {
            continue
        }
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$distance <= $tie_near && ($best eq {} || $distance < $best_distance)} {
            set best $name
            set best_distance $distance
        }
    }
    # a held spare gate or tie net is let go for the change alone
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
    if {$best ne {}} {
        lassign [dict get $ties $best] tie_kind tx ty count net
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch 1
        dict set ties $best [list $tie_kind $tx $ty [expr {$count + 1}] $net]
        incr moved
    } else {
        # a new tie beside the pin, legalized with the other new cells
        set index [llength [dict keys $ties]]
        foreach {cell_kind tie_name tie_pin} $::env(SHARED_TIE_CELLS) {
            if {$cell_kind eq $kind} {
                break
            }
        }
        set master [[ord::get_db] findMaster $tie_name]
        set name tie_${kind}_eco_$created
        set inst [odb::dbInst_create $tie_block $master $name]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $tie_block ${name}_net]
        [$inst findITerm $tie_pin] connect $net
        $iterm connect $net
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        dict set ties $name [list $kind $x $y 1 $net]
        incr created
    }
    $load setDoNotTouch $held
}
puts "tie reach: [llength $far] tied pins beyond $::env(TIE_REACH) um, $moved moved to another tie, $created new tie cells"
set tie_report [open $::env(REPORTS_DIR)/5_4_eco_ties.rpt w]
puts $tie_report "tied_pins_beyond_reach [llength $far]"
puts $tie_report "moved $moved"
puts $tie_report "new_ties $created"
close $tie_report
