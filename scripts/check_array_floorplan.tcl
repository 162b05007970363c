# Holds a placed cgra_array and its flow settings to the floorplan targets:
# the frozen outline, tile grid and orientation, channels of at most 10 um,
# margins and the notch, pin sides, routing layers, bump feeds, the order of
# the strip's units and the top's own scan chains.
# Run in OpenROAD with CHECK_STAGE (ORFS 'make run', as array-check-floorplan
# does) or with CHECK_ODB naming a database; it stops with an error when any
# rule fails. CHECK_DAMAGE (channel, pin, notch or chain) first spoils the database
# in memory, to show that the check catches it.

if {[info exists ::env(CHECK_ODB)]} {
    set path $::env(CHECK_ODB)
} else {
    set path $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
}
read_db $path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} { lappend ::failures $message }
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

set max_channel 10.0
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# Damage for the check's own test
if {[info exists ::env(CHECK_DAMAGE)]} {
    switch $::env(CHECK_DAMAGE) {
        channel {
            set inst [$block findInst u_tile_r0c1]
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + [dbu 3.0]}] $y
            $inst setPlacementStatus LOCKED
        }
        pin {
            set pin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
            set box [lindex [$pin getBoxes] 0]
            set layer [$box getTechLayer]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer [$die xMax] [dbu 120.0] [expr {[$die xMax] - [dbu 0.2]}] [dbu 120.024]
        }
        notch {
            set inst [lindex [$block getInsts] 0]
            foreach candidate [$block getInsts] {
                if {![[$candidate getMaster] isBlock]} { set inst $candidate; break }
            }
            $inst setLocation [expr {[$die xMax] - [dbu 20.0]}] [expr {[$die yMax] - [dbu 20.0]}]
            $inst setPlacementStatus PLACED
        }
        chain {
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock] && [regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
                    [$inst findITerm SI] disconnect
                    break
                }
            }
        }
        default { error "check: no damage $::env(CHECK_DAMAGE)" }
    }
    puts "check: damaged by $::env(CHECK_DAMAGE)"
}

# Outline: the bounding box fixed at RTL freeze (ARRAY_FROZEN_OUTLINE)
if {![info exists ::env(ARRAY_FROZEN_OUTLINE)] || [llength $::env(ARRAY_FROZEN_OUTLINE)] != 2} {
    fail "outline: ARRAY_FROZEN_OUTLINE gives no frozen width and height"
} else {
    lassign $::env(ARRAY_FROZEN_OUTLINE) frozen_w frozen_h
    if {[$die dx] != [dbu $frozen_w] || [$die dy] != [dbu $frozen_h]} {
        fail [format "outline: bounding box %.3f x %.3f um is not the frozen %.3f x %.3f um" $die_w $die_h $frozen_w $frozen_h]
    }
}
puts [format "check: bounding box %.3f x %.3f um" $die_w $die_h]

# Settings of the flow
foreach {name want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![info exists ::env($name)]} {
        fail "setting: $name is not set"
    } elseif {$::env($name) ne $want} {
        fail "setting: $name is $::env($name), not $want"
    }
}

# Tiles: all eight by name, placed and fixed in R0, none at r2c2
set tiles {}
foreach row {0 1 2} {
    foreach column {0 1 2} {
        set name u_tile_r${row}c$column
        set inst [$block findInst $name]
        if {$row == 2 && $column == 2} {
            if {$inst ne "NULL"} { fail "tiles: $name stands on the notch" }
            continue
        }
        if {$inst eq "NULL"} { fail "tiles: no $name"; continue }
        if {![[$inst getMaster] isBlock]} { fail "tiles: $name is no macro" }
        if {![$inst isFixed]} { fail "tiles: $name is not fixed" }
        if {[$inst getOrient] ne "R0"} { fail "tiles: $name is [$inst getOrient], not R0" }
        set box [$inst getBBox]
        dict set tiles $row,$column [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
if {[dict size $tiles] != 8} {
    foreach failure $failures { puts "CHECK FAIL $failure" }
    error "check: the tiles are missing, nothing else is judged"
}
proc tile {row column side} {
    lassign [dict get $::tiles $row,$column] x0 y0 x1 y1
    return [dict get [dict create west $x0 south $y0 east $x1 north $y1] $side]
}

# Channels between neighbors, and the rows and columns line up
set channels_x {}
set channels_y {}
dict for {key box} $tiles {
    lassign [split $key ,] row column
    if {[dict exists $tiles $row,[expr {$column + 1}]]} {
        lappend channels_x [expr {[tile $row [expr {$column + 1}] west] - [tile $row $column east]}]
        if {[tile $row [expr {$column + 1}] south] != [tile $row $column south]} { fail "tiles: row $row is not level at column $column" }
    }
    if {[dict exists $tiles [expr {$row + 1}],$column]} {
        lappend channels_y [expr {[tile [expr {$row + 1}] $column south] - [tile $row $column north]}]
        if {[tile [expr {$row + 1}] $column west] != [tile $row $column west]} { fail "tiles: column $column is not aligned at row $row" }
    }
}
foreach channel [concat $channels_x $channels_y] {
    if {$channel <= 0 || $channel > $max_channel + 1e-6} { fail [format "channels: %.3f um between tiles, not within (0, %g]" $channel $max_channel] }
}
set channel_x [tcl::mathfunc::min {*}$channels_x]
set channel_y [tcl::mathfunc::min {*}$channels_y]
puts [format "check: channels %.3f um between columns, %.3f um between rows" $channel_x $channel_y]

# Margins of one channel along every outward tile edge, the notch faces
# included. The notch is the corner beyond u_tile_r2c1 and u_tile_r1c2 and
# their margins, as the flow's M1 obstruction there draws it.
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M1" || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    set notch [list [um [$box xMin]] [um [$box yMin]] $die_w $die_h]
}
if {![llength $notch]} {
    fail "notch: no obstruction in the northeast corner"
    set notch [list [expr {[tile 2 1 east] + $channel_x}] [expr {[tile 1 2 north] + $channel_y}] $die_w $die_h]
}
lassign $notch notch_x0 notch_y0
set margins [list \
    west [tile 0 0 west] $channel_x \
    east [expr {$die_w - [tile 0 2 east]}] $channel_x \
    north [expr {$die_h - [tile 2 0 north]}] $channel_y \
    notch_west [expr {$notch_x0 - [tile 2 1 east]}] $channel_x \
    notch_south [expr {$notch_y0 - [tile 1 2 north]}] $channel_y]
foreach {side margin want} $margins {
    if {$margin < $want - 1e-6} { fail [format "margins: %s margin %.3f um is under the channel's %.3f um" $side $margin $want] }
}
if {$notch_x0 > [tile 2 1 east] + $channel_x + $max_channel || $notch_y0 > [tile 1 2 north] + $channel_y + $max_channel} {
    fail "notch: it leaves more than a channel and its margin of the northeast site"
}
puts [format "check: notch from (%.3f, %.3f) um to the northeast corner, margins %s" $notch_x0 $notch_y0 \
    [join [lmap {side margin want} $margins { format "%s %.3f" $side $margin }] ", "]]
set notch_dbu [lmap value $notch { dbu $value }]
proc in_notch {x0 y0 x1 y1} {
    lassign $::notch_dbu nx0 ny0 nx1 ny1
    expr {$x1 > $nx0 && $y1 > $ny0 && $x0 < $nx1 && $y0 < $ny1}
}

# The notch holds no cell, row, wire or strap, and every layer is obstructed there
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { fail "notch: [$inst getName] lies in it" }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { fail "notch: row [$row getName] reaches into it" }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign $notch_dbu nx0 ny0 nx1 ny1
    if {[$box xMin] <= $nx0 && [$box yMin] <= $ny0 && [$box xMax] >= $nx1 && [$box yMax] >= $ny1} {
        dict set obstructed [[$box getTechLayer] getName] 1
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $obstructed [$layer getName]]} {
        fail "notch: [$layer getName] has no obstruction over it"
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign $notch_dbu nx0 ny0 nx1 ny1
    if {![$blockage isSoft] && [$box xMin] <= $nx0 && [$box yMin] <= $ny0 && [$box xMax] >= $nx1 && [$box yMax] >= $ny1} { set blocked 1 }
}
if {!$blocked} { fail "notch: no hard placement blockage covers it" }

# Wires: none in the notch, signals up to M7 and supply up to M9
set levels {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set top [expr {$supply ? 9 : 7}]
    set bad {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? [[$box getBlockVia] getTopLayer] : [$box getTechLayer]}]
            dict set levels [$layer getName] 1
            if {[$layer getRoutingLevel] > $top} { dict set bad "runs on [$layer getName]" 1 }
            if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { dict set bad "has a [$layer getName] shape in the notch" 1 }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
                set layer [$decoder getLayer]
                dict set levels [$layer getName] 1
                if {[$layer getRoutingLevel] > $top} { dict set bad "runs on [$layer getName]" 1 }
            } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                lassign [$decoder getPoint] x y
                if {[in_notch $x $y $x $y]} { dict set bad "has a wire in the notch" 1 }
            }
        }
        odb::delete_dbWireDecoder $decoder
    }
    foreach problem [dict keys $bad] { fail "routing: [$net getName] $problem" }
}
puts "check: layers with wires [lsort [dict keys $levels]]"

# Pins: the input stream on the west edge beside the strip and the bottom
# tile, every other signal on the south edge, none on the notch edges
proc pin_box {port} {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}
proc pin_side {box} {
    lassign $box layer x0 y0 x1 y1
    if {$y0 <= 0} { return south }
    if {$x0 <= 0} { return west }
    if {$y1 >= $::die_h} { return north }
    if {$x1 >= $::die_w} { return east }
    if {$x1 >= $::notch_x0 - 1e-6 && $x0 <= $::notch_x0 + 1e-6 && $y1 >= $::notch_y0} { return notch }
    if {$y1 >= $::notch_y0 - 1e-6 && $y0 <= $::notch_y0 + 1e-6 && $x1 >= $::notch_x0} { return notch }
    return inside
}
set west_top [tile 0 0 north]
foreach port [$block getBTerms] {
    set name [$port getName]
    set box [pin_box $port]
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "M9"} { fail "pins: $name has a shape on [[$shape getTechLayer] getName], not M9" }
            }
        }
        continue
    }
    if {![llength $box]} { fail "pins: $name is not placed"; continue }
    set side [pin_side $box]
    lassign $box layer x0 y0 x1 y1
    if {[regexp {^s_axis_} $name]} {
        if {$side ne "west" || $layer ne "M4"} { fail "pins: $name is on $layer on the $side edge, not on M4 on the west edge" }
        if {$y1 > $west_top} { fail [format "pins: %s at y = %.3f um is above the bottom tile" $name $y0] }
    } elseif {$side ne "south" || $layer ne "M5"} {
        fail "pins: $name is on $layer on the $side edge, not on M5 on the south edge"
    }
}
foreach name {clk scan_clk} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { fail "pins: no port $name"; continue }
    lassign [pin_box $port] layer x0
    if {abs($x0 - $die_w / 2) > 10.0} { fail [format "pins: %s at x = %.3f um is not within 10 um of the middle" $name $x0] }
}

# Bump feeds: every point of signoff/array_bumps.toml on an M9 strap of its net
set feeds 0
if {[info exists ::env(ARRAY_BUMPS_TOML)]} {
    set file [open $::env(ARRAY_BUMPS_TOML)]
    set net ""
    foreach line [split [read $file] \n] {
        if {[regexp {^sources\.(\w+)} $line -> net]} continue
        if {![regexp {\["M9", ([-\d.]+), ([-\d.]+)\]} $line -> x y]} continue
        incr feeds
        set on 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} { set on 1; break }
            }
            if {$on} break
        }
        if {!$on} { fail "bumps: the $net feed at ($x, $y) um is on no M9 strap of $net" }
    }
    close $file
    if {!$feeds} { fail "bumps: no feed points in $::env(ARRAY_BUMPS_TOML)" }
} else {
    fail "bumps: ARRAY_BUMPS_TOML is not set"
}

# Strip: its units west to east, and the clock muxes near the middle
set strip_top [tile 0 0 south]
set units {u_stream_input u_config_decoder u_loop_controller u_stream_output u_clock_mux_rise u_clock_mux_fall}
set sums {}
set placed_cells 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit ni $units} continue
    lassign [$inst getLocation] x y
    dict lappend sums $unit [um $x]
    incr placed_cells
}
if {$placed_cells} {
    set centres {}
    foreach unit $units {
        if {![dict exists $sums $unit]} { fail "strip: no placed cell of $unit"; continue }
        set xs [dict get $sums $unit]
        dict set centres $unit [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    }
    if {[dict size $centres] == [llength $units]} {
        set input [dict get $centres u_stream_input]
        set output [dict get $centres u_stream_output]
        foreach unit {u_config_decoder u_loop_controller} {
            set centre [dict get $centres $unit]
            if {$centre < $input || $centre > $output} {
                fail [format "strip: %s at x = %.1f um is not between the stream units (%.1f and %.1f)" $unit $centre $input $output]
            }
        }
        if {$input >= $output} { fail "strip: the stream input unit is not west of the stream output unit" }
        foreach unit {u_clock_mux_rise u_clock_mux_fall} {
            if {abs([dict get $centres $unit] - $die_w / 2) > 20.0} { fail [format "strip: %s at x = %.1f um is not within 20 um of the middle" $unit [dict get $centres $unit]] }
        }
        puts "check: unit centres [dict map {unit x} $centres { format %.1f $x }]"
    }
}

# Scan: the top's chains run from scan_in to scan_out through every scan
# flip-flop of the top exactly once, within 10% of one another in length.
# Buffers that repair put on a chain are followed.
proc chain_next {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
            }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI" && [regexp {^SDF[HL]x} $master]} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $found]} { return $found }
        set nets $next
    }
    return $found
}
set top_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^SDF[HL]x} [$master getName]]} { dict set top_flops [$inst getName] 0 }
}
set first_top_chain [expr {[info exists ::env(TILE_SCAN_CHAIN_TOTAL)] ? $::env(TILE_SCAN_CHAIN_TOTAL) : 32}]
set lengths {}
if {[info exists ::env(TOP_SCAN_CHAINS)]} {
    set top_chain_count $::env(TOP_SCAN_CHAINS)
} else {
    set top_chain_count 0
    fail "scan: TOP_SCAN_CHAINS is not set"
}
for {set chain $first_top_chain} {$chain < $first_top_chain + $top_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan: scan_in\[$chain\] is missing or open"; continue }
    set net [$port getNet]
    set length 0
    set end ""
    while {1} {
        set found [chain_next $net]
        if {[llength $found] != 1} {
            fail "scan: chain $chain after $length stages reaches [llength $found] next stages"
            break
        }
        lassign [lindex $found 0] kind what
        if {$kind eq "port"} { set end $what; break }
        set name [$what getName]
        if {![dict exists $top_flops $name]} { fail "scan: chain $chain passes $name, which is no flip-flop of the top"; break }
        if {[dict get $top_flops $name]} { fail "scan: chain $chain passes $name a second time"; break }
        dict set top_flops $name 1
        if {[[$what findITerm SE] getNet] eq "NULL"} { fail "scan: $name has no shift enable" }
        incr length
        set net [[$what findITerm QN] getNet]
        if {$net eq "NULL"} { fail "scan: $name drives nothing"; break }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { fail "scan: chain $chain ends at $end" }
    lappend lengths $length
}
set missed [llength [lsearch -all [dict values $top_flops] 0]]
if {$missed} { fail "scan: $missed flip-flops of the top are on no chain" }
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$shortest == 0 || $longest > 1.10 * $shortest} { fail "scan: chain lengths $lengths are not within 10%" }
    puts "check: top chains from scan_in\[$first_top_chain\], lengths $lengths"
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] { puts "CHECK FAIL $failure" }
    error "[llength $failures] floorplan failures in $path"
}
puts "CHECK PASS floorplan of $path"
