# Array pin plan
#
# The input stream enters on the west edge beside the strip and the bottom
# tile. Everything else is on the south edge, west to east: the scan pins of
# the tiles in column 0, those of column 1, reset, the mode pins and both
# clocks at the middle, the top's own scan pins, those of column 2, and the
# output stream at the east end. North, east and the notch edges stay empty.

source $::env(FLOW_COMMON)/pins.tcl
source $::env(ARRAY_OUTLINE_TCL)
set block [ord::get_db_block]
set die_w [lindex $array_die 2]
set middle [expr {$die_w / 2}]

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Pins of a run, spread over tracks from low upwards at the given pitch
proc pin_run {tracks layer edge low pitch names} {
    set high [expr {$low + $pitch * ([llength $names] - 1)}]
    foreach name $names position [pin_slots $tracks $low $high [llength $names]] {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "pins: no port $name" }
        pin_at $name $layer $edge $position
    }
    return $high
}

# Each chain's input beside its output, tile by tile
proc scan_pins {tiles} {
    set names {}
    foreach tile $tiles {
        for {set chain 0} {$chain < 4} {incr chain} {
            set index [expr {4 * $tile + $chain}]
            lappend names "scan_in\[$index\]" "scan_out\[$index\]"
        }
    }
    return $names
}

# South pins keep off the M5 tracks of the strip's supply straps
lassign [lmap value [[$block getCoreArea] ll] { expr {$value / 1000.0} }] core_x0
set skip {}
for {set x [expr {$core_x0 + 1.50}]} {$x < $die_w} {set x [expr {$x + 2.16}]} {
    lappend skip [list [expr {$x - 0.05}] [expr {$x + 0.312 + 0.05}]]
}
set south [pin_tracks M5 x $skip]
set west [pin_tracks M4 y]
set pitch [expr {6 * 0.048}]

# Input stream, up the west edge from 3 um above the southwest corner, at
# ten tracks a pin (0.48 um, 63 um in all, below the bottom tile's north
# edge at 108 um). At six tracks a pin from 2 um up, the 132 pins, their
# input buffers and the hold buffers of the capture registers filled a
# 20 x 10 um patch at the corner with 1,272 cells; 187 of the 195 routing
# violations, all 16 DRC markers and the worst VSS drop of that build sat
# there (runs: array_final).
set stream_pitch [expr {10 * 0.048}]
pin_run $west M4 west 3.0 $stream_pitch [concat s_axis_tready s_axis_tvalid s_axis_tlast s_axis_tuser [bus s_axis_tdata 0 127]]

# Clock entry, reset and mode pins at the middle, a strap pitch apart
pin_run $south M5 south [expr {$middle - 2 * 2.16}] 2.16 {scan_en rst_n clk scan_clk test_mode}

# Scan pins under the columns of their tiles, and the top's own chains (those
# after the tiles' 32) east of the clocks
set column0 [scan_pins {0 3 6}]
lassign [dict get $array_sites u_tile_r0c0] x0
pin_run $south M5 south [expr {$x0 + $array_tile_w / 2 - $pitch * [llength $column0] / 2}] $pitch $column0
set column1 [scan_pins {1 4 7}]
pin_run $south M5 south [expr {$middle - 8.0 - $pitch * [llength $column1]}] $pitch $column1
set top {}
foreach port [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index] && $index >= 32} { lappend top $index }
}
set top [concat {*}[lmap index [lsort -integer $top] { list "scan_in\[$index\]" "scan_out\[$index\]" }]]
pin_run $south M5 south [expr {$middle + 8.0}] $pitch $top

# Output stream at the east end, and column 2's scan pins just west of it
set stream_out [concat m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser [bus m_axis_tkeep 0 15] [bus m_axis_tdata 0 127]]
set stream_x [expr {$die_w - 4.0 - $pitch * [llength $stream_out]}]
pin_run $south M5 south $stream_x $pitch $stream_out
set column2 [scan_pins {2 5}]
pin_run $south M5 south [expr {$stream_x - 4.0 - $pitch * [llength $column2]}] $pitch $column2

puts "pins: [llength [$block getBTerms]] ports placed"
