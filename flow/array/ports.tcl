# Repeaters on the wires from output ports' drivers to their pins

# Output buffers stay beside their drivers. A tile's scan output and its pin
# on the south edge can be 210 um apart, and nothing in the flow repeats that
# wire: at placement those ports read up to 466 ps of slew (limit 320).
proc array_port_repeaters {spacing cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
        set driver [array_driver [$port getNet]]
        if {$driver eq "NULL"} continue
        lassign [array_location [$driver getInst]] driver_x driver_y
        set box [$port getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set count [expr {int((abs($port_x - $driver_x) + abs($port_y - $driver_y)) / $spacing)}]
        set base [regsub -all {[^A-Za-z0-9]+} [$port getName] _]
        for {set index 1} {$index <= $count} {incr index} {
            set fraction [expr {double($index) / ($count + 1)}]
            set x [expr {$driver_x + ($port_x - $driver_x) * $fraction}]
            set y [expr {$driver_y + ($port_y - $driver_y) * $fraction}]
            insert_buffer -buffer_cell $cell -net [get_nets [[$port getNet] getName]] \
                -location [array_row_near $x $y] -buffer_name ${base}_repeater$index -net_name ${base}_repeater${index}_net
            incr added
        }
    }
    puts "ports: $added repeaters on output ports"
    return $added
}
