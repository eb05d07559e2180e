set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core clock trunk: buffers on the line from the east pin to the centre of the
# core, the last one driving the tap net that the tree is built on
set port [$block findBTerm $::env(TRUNK_CLOCK)]
set root [$port getNet]
set master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
if {$root eq "NULL" || $master eq "NULL"} {
    error "trunk clock $::env(TRUNK_CLOCK) or buffer $::env(TRUNK_BUFFER) not found"
}
set loads [lsearch -all -inline -not [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]

set pin [$port getBBox]
set core [$block getCoreArea]
set start_x [expr {min([$pin xMin], [$core xMax] - 20 * $dbu)}]
set start_y [expr {max([$pin yMin], [$core yMin] + 20 * $dbu)}]
set end_x [expr {([$core xMin] + [$core xMax]) / 2}]
set end_y [expr {([$core yMin] + [$core yMax]) / 2}]
set stages $::env(TRUNK_STAGES)

set net $root
for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {$stages > 1 ? double($stage) / ($stages - 1) : 1.0}]
    set buffer [odb::dbInst_create $block $master clock_trunk_$stage]
    $buffer setLocation [expr {round($start_x + $share * ($end_x - $start_x))}] \
                        [expr {round($start_y + $share * ($end_y - $start_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_net_$stage]
    [$buffer findITerm X] connect $net
    $net setSigType CLOCK
    lappend trunk_nets [$net getName]
    lappend trunk_buffers [$buffer getName]
}
set tap $net
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap
}
detailed_placement
foreach name $trunk_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}

# double width and spacing on the upper layers, which the clock routing layers keep the trunk to
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set ruled [concat [list [$root getName]] [lrange $trunk_nets 0 end-1]]
foreach name $ruled {
    assign_ndr -ndr clock_trunk -net $name
}
set_dont_touch [concat $trunk_buffers $ruled]

puts "clock trunk: [llength $trunk_buffers] buffers of $::env(TRUNK_BUFFER) to [$tap getName], [llength $loads] loads moved"
