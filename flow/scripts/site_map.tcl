# free sites of the rows, for the cells that the flow places and fixes itself
# before global placement (buffers at the pins, spare cells and their ties).
# Rows are already cut round the macros' halos and the keep-out, so any free
# site of a row is a legal place. All figures are in database units.
namespace eval site_map {
    variable rows {}
    variable taken
}

# rows as {y x0 x1 site_width orient height}, and the sites that placed
# standard cells already take. Rows shorter than MIN_ROW um (the stubs in the
# channels beside the macros, which the grid does not reach) take none. With
# OCCUPIED fixed only the fixed cells take sites.
proc site_map::build {block {min_row 40} {occupied 1}} {
    variable rows
    variable taken
    set rows {}
    array unset taken
    set shortest [expr {round($min_row * [$block getDbUnitsPerMicron])}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $shortest} {
            continue
        }
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box dy]]
    }
    set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set taken($index) {}
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
            continue
        }
        if {$occupied eq "fixed" && ![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        for {set index 0} {$index < [llength $rows]} {incr index} {
            lassign [lindex $rows $index] y x0 x1
            if {$y >= [$box yMin] && $y < [$box yMax] && [$box xMax] > $x0 && [$box xMin] < $x1} {
                take $index [$box xMin] [$box dx]
            }
        }
    }
}

# the free stretches of row INDEX
proc site_map::free {index} {
    variable rows
    variable taken
    lassign [lindex $rows $index] y x0 x1
    set stretches {}
    set start $x0
    foreach stretch $taken($index) {
        lassign $stretch a b
        if {$a > $start} {
            lappend stretches [list $start $a]
        }
        set start [expr {max($start, $b)}]
    }
    if {$x1 > $start} {
        lappend stretches [list $start $x1]
    }
    return $stretches
}

# the free place for a cell WIDTH wide whose centre lies nearest (x plus y) to
# the point CX CY: {row x distance}, or {-1 0 0} if no row has room
proc site_map::find {cx cy width height} {
    variable rows
    set best {-1 0 0}
    set best_distance -1
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] y x0 x1 site_width orient row_height
        set dy [expr {abs($y + $height / 2 - $cy)}]
        if {$best_distance >= 0 && $dy >= $best_distance} {
            continue
        }
        foreach stretch [free $index] {
            lassign $stretch a b
            if {$b - $a < $width} {
                continue
            }
            set x [expr {$cx - $width / 2}]
            set x [expr {$x0 + round(double($x - $x0) / $site_width) * $site_width}]
            if {$x < $a} {
                set x [expr {$x0 + (($a - $x0 + $site_width - 1) / $site_width) * $site_width}]
            }
            if {$x + $width > $b} {
                set x [expr {$x0 + (($b - $width - $x0) / $site_width) * $site_width}]
            }
            if {$x < $a || $x + $width > $b} {
                continue
            }
            set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best [list $index $x $distance]
            }
        }
    }
    return $best
}

# the rows themselves
proc site_map::rows {} {
    variable rows
    return $rows
}

proc site_map::take {index x width} {
    variable taken
    set taken($index) [lsort -integer -index 0 [concat $taken($index) [list [list $x [expr {$x + $width}]]]]]
}

# places INST at the nearest free sites to CX CY and fixes it; returns the
# distance from the point to the cell's centre
proc site_map::place {inst cx cy} {
    variable rows
    set master [$inst getMaster]
    set width [$master getWidth]
    lassign [find $cx $cy $width [$master getHeight]] index x distance
    if {$index < 0} {
        error "no free sites for [$inst getName] near $cx $cy"
    }
    take $index $x $width
    lassign [lindex $rows $index] y x0 x1 site_width orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $distance
}
