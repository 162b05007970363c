# Supply vias of the upper grid layers that pdngen makes where a strap ends
# inside another's width: the overlap there can be thinner than a cut, and
# the cut array it gets then sticks out of its metals. In the array a short
# M7 piece in a channel ends 25 nm inside the twin M8 strap above it, and its
# V7 array of 18 nm breaks V7.AUX.1 ('V7 must be inside M7 and M8') at
# sign-off (runs: array_margins). The strap keeps its full vias elsewhere.
#
# grid_remove_slim_vias PATTERN MIN_UM removes every via of a POWER or
# GROUND net whose via name matches PATTERN and whose box is narrower than
# MIN_UM in x or y, and returns how many it removed.
proc grid_remove_slim_vias {pattern min_um} {
    set block [ord::get_db_block]
    set min [expr {round($min_um * [$block getDbUnitsPerMicron])}]
    set slim {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                set name [expr {$via ne "NULL" ? [$via getName] : [[$box getTechVia] getName]}]
                if {![regexp $pattern $name]} continue
                if {[$box xMax] - [$box xMin] < $min || [$box yMax] - [$box yMin] < $min} {
                    lappend slim $box
                    puts [format "grid: slim via %s of %s at (%.3f, %.3f) um removed" $name [$net getName] \
                        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
                }
            }
        }
    }
    foreach box $slim { odb::dbSBox_destroy $box }
    return [llength $slim]
}
