# buffers at the pins: every signal port but the clocks gets one buffer of its
# own, placed in the free sites nearest its pin and fixed before global
# placement. An input port then drives that buffer alone, and an output port
# is driven by it alone, so the port's wire, its antenna and its timing end at
# the pin whatever the placement does. The clocks keep their tree roots.
source $::env(FLOW_SCRIPTS)/site_map.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(PIN_BUFFER_CELL)]
if {$master eq "NULL"} {
    error "pin buffer cell $::env(PIN_BUFFER_CELL) not found"
}
set reach [expr {round($::env(PIN_BUFFER_REACH) * $dbu)}]

site_map::build $block

set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $::env(PIN_BUFFER_SKIP) $name] >= 0} {
        continue
    }
    set box [$bterm getBBox]
    lappend ports [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# along each edge in order, so that neighbouring pins take neighbouring sites
set ports [lsort -integer -index 2 [lsort -integer -index 1 $ports]]

set report [open $::env(REPORTS_DIR)/2_3_pin_buffers.rpt w]
puts $report "port                 direction  pin_x_um  pin_y_um  buffer                      distance_um"
set worst 0
set unread_ports {}
set buffered 0
foreach port $ports {
    lassign $port name px py
    set bterm [$block findBTerm $name]
    set buffer_name "pinbuf_[regsub -all {\[(\d+)\]} $name {_\1}]"
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    # an input that no logic reads gets none, but for the scan inputs, which the
    # chains read once they are stitched
    set unread [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
    if {$direction eq "INPUT" && $unread && ![string match "$::env(SCAN_IN_PORT)\\\[*" $name]} {
        lappend unread_ports $name
        continue
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    if {[llength [$net getBTerms]] != 1} {
        error "port $name shares its net with another port"
    }
    set buffer [odb::dbInst_create $block $master $buffer_name]
    if {$direction eq "INPUT"} {
        set inner [odb::dbNet_create $block ${buffer_name}_x]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } elseif {$direction eq "OUTPUT"} {
        set inner [odb::dbNet_create $block ${buffer_name}_a]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    } else {
        error "port $name is $direction; only inputs and outputs are buffered"
    }
    $inner setSigType [$net getSigType]
    set distance [site_map::place $buffer $px $py]
    if {$distance > $reach} {
        error [format "buffer of port %s lies %.1f um from its pin, over %s um" $name \
            [expr {$distance / double($dbu)}] $::env(PIN_BUFFER_REACH)]
    }
    # the resizer neither removes, sizes nor moves the buffer, nor buffers the port's wire
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    set worst [expr {max($worst, $distance)}]
    incr buffered
    puts $report [format "%-20s %-10s %9.2f %9.2f  %-27s %11.2f" $name [string tolower $direction] \
        [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] $buffer_name [expr {$distance / double($dbu)}]]
}
puts $report [format "buffers %d, farthest %.2f um, limit %s um" $buffered [expr {$worst / double($dbu)}] \
    $::env(PIN_BUFFER_REACH)]
puts $report "inputs that no logic reads, with no buffer: [llength $unread_ports] $unread_ports"
close $report
puts [format "pin buffers: %d placed and fixed, farthest %.2f um from its pin; %d inputs read by nothing" $buffered \
    [expr {$worst / double($dbu)}] [llength $unread_ports]]
