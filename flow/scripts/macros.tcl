source $::env(FLOORPLAN_SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slots by macro and lane; the lane comes from the instance's own unit
set orientation {N R0 FN MY S R180 FS MX}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    if {[$master getName] eq $::floorplan(template_master) && [regexp {^u_tmpl([0-3])\.} $name -> lane]} {
        set slot template$lane
    } elseif {[$master getName] eq $::floorplan(accumulator_master) && [regexp {^u_corr([0-3])\.} $name -> lane]} {
        set slot accumulator$lane
    } else {
        error "no slot for macro $name ([$master getName])"
    }
    if {[info exists taken($slot)]} {
        error "macros $taken($slot) and $name both want slot $slot"
    }
    set taken($slot) $name
    lassign $::floorplan($slot) x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orientation $orient] -exact
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    puts [format "macro %-28s %-8s %s at %.2f %.2f" $name $slot [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    incr placed
}
if {$placed != 8} {
    error "$placed macros placed, 8 expected"
}
