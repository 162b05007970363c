# Holds a placed cgra_tile and its flow settings to the floorplan and scan
# targets: outline, utilization, pin sides and facing, layers, scan flip-flops
# and chains. Run in OpenROAD with CHECK_STAGE (ORFS 'make run', as in the
# Makefile's ci-tile) or with CHECK_ODB naming a database; it stops with an
# error on the first report that has failures.

if {[info exists ::env(CHECK_ODB)]} {
    set path $::env(CHECK_ODB)
} else {
    set path $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} { lappend ::failures $message }
proc um {value} { expr {double($value) / $::dbu} }

# Settings of the flow
foreach {name want} {MAX_ROUTING_LAYER M6 IO_PLACER_H M4 IO_PLACER_V M5 TILE_SCAN_CHAINS 4 TILE_UTILIZATION 0.58} {
    if {![info exists ::env($name)]} {
        fail "setting: $name is not set"
    } elseif {$::env($name) ne $want} {
        fail "setting: $name is $::env($name), not $want"
    }
}

# Outline: the one fixed at RTL freeze (TILE_OUTLINE), square within 10%, on
# the grid that lines tiles up in the array
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {![info exists ::env(TILE_OUTLINE)] || [llength $::env(TILE_OUTLINE)] != 2} {
    fail "outline: TILE_OUTLINE gives no frozen width and height"
} else {
    lassign $::env(TILE_OUTLINE) frozen_width frozen_height
    if {[$die dx] != round($frozen_width * $dbu) || [$die dy] != round($frozen_height * $dbu)} {
        fail [format "outline: %.3f x %.3f um is not the frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
    }
}
if {abs($width - $height) > 0.1 * $height} { fail "outline: $width x $height um is not square within 10%" }
if {[$die dx] % round(0.432 * $dbu) != 0} { fail "outline: width $width um is not a multiple of 0.432 um" }
if {[$die dy] % round(2.16 * $dbu) != 0} { fail "outline: height $height um is not a multiple of 2.16 um" }

# Utilization: cells and taps over the core, at most the starting 58% when
# floorplanned (before repair) and at most 75% once placed
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
set placed [expr {[llength [$block getInsts]] > 0 && [[lindex [$block getInsts] 0] isPlaced]}]
set ceiling [expr {[string match 2_* [file tail $path]] ? 58.5 : 75.0}]
if {$utilization > $ceiling} { fail [format "utilization: %.1f%% is over %.1f%%" $utilization $ceiling] }
puts [format "check: outline %.3f x %.3f um, utilization %.1f%%" $width $height $utilization]

# Pins: side and layer of every port, the clock at the middle of the south edge
proc pin_box {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { fail "pins: no port $name"; return {} }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    fail "pins: $name is not placed"
    return {}
}
proc pin_side {box} {
    lassign $box layer x0 y0 x1 y1
    set die [[ord::get_db_block] getDieArea]
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    return inside
}
set rules {
    {^mesh_n_} north M5  {^mesh_s_} south M5  {^mesh_e_} east M4  {^mesh_w_} west M4
    {^(clk|rst_n|scan_en|scan_in|scan_out|ctrl_in|cfg_)} south M5
}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set box [pin_box $name]
    if {![llength $box]} continue
    set matched 0
    foreach {pattern side layer} $rules {
        if {![regexp $pattern $name]} continue
        set matched 1
        if {[pin_side $box] ne $side} { fail "pins: $name is on the [pin_side $box] edge, not $side" }
        if {[lindex $box 0] ne $layer} { fail "pins: $name is on [lindex $box 0], not $layer" }
    }
    if {!$matched} { fail "pins: $name has no rule" }
}
set clock [pin_box clk]
if {[llength $clock]} {
    set x [um [expr {([lindex $clock 1] + [lindex $clock 3]) / 2}]]
    if {abs($x - $width / 2) > 1.0} { fail "pins: clk at x = $x um, more than 1 um from the middle ($width / 2)" }
}

# Mesh pins face their neighbors': the same x across north and south, the same y across east and west
foreach {a b axis} {mesh_n_out mesh_s_in x mesh_n_in mesh_s_out x mesh_e_out mesh_w_in y mesh_e_in mesh_w_out y} {
    for {set bit 0} {$bit < 68} {incr bit} {
        set box_a [pin_box "$a\[$bit\]"]
        set box_b [pin_box "$b\[$bit\]"]
        if {![llength $box_a] || ![llength $box_b]} continue
        set index [expr {$axis eq "x" ? 1 : 2}]
        if {[lindex $box_a $index] != [lindex $box_b $index]} {
            fail "pins: $a\[$bit\] and $b\[$bit\] do not face each other ($axis [um [lindex $box_a $index]] and [um [lindex $box_b $index]] um)"
        }
    }
}

# Supply pins on M6 only, and no signal wire above M6
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M6"} { fail "supply: [$net getName] has a pin on [[$box getTechLayer] getName]" }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $::odb::dbWireDecoder_PATH && $opcode != $::odb::dbWireDecoder_JUNCTION} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > 6} { fail "routing: [$net getName] runs on [$layer getName]"; break }
    }
}

# Scan: every flip-flop is a scan flip-flop, and every SE is on scan_en
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$master getName]
    if {[regexp {^ICG} $name]} {
        set se [[$inst findITerm SE] getNet]
        if {$se eq "NULL" || [source_port $se] ne "scan_en"} { fail "scan: clock gate [$inst getName] has SE off scan_en" }
        continue
    }
    if {![regexp {^SDF[HL]x} $name]} { fail "scan: [$inst getName] is a $name, not a scan flip-flop"; continue }
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL" || [source_port $se] ne "scan_en"} { fail "scan: [$inst getName] has SE off scan_en" }
    dict set flops [$inst getName] 0
}

# Chains: scan_out[c] back to scan_in[c] through QN and SI, buffers allowed,
# every scan flip-flop on exactly one chain, lengths within one
set lengths {}
for {set chain 0} {$chain < $::env(TILE_SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
        set driver [driver_of $net]
        if {$driver eq "NULL"} { fail "scan: chain $chain breaks after $length flip-flops"; break }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^BUF} $cell]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {![dict exists $flops [$inst getName]]} { fail "scan: chain $chain runs through [$inst getName] ($cell)"; break }
        if {[dict get $flops [$inst getName]]} { fail "scan: [$inst getName] is on two chains"; break }
        dict set flops [$inst getName] 1
        incr length
        set net [[$inst findITerm SI] getNet]
    }
    if {$net eq "NULL"} { fail "scan: chain $chain does not reach scan_in\[$chain\]" }
    lappend lengths $length
}
set unchained 0
dict for {name on} $flops { if {!$on} { incr unchained } }
if {$unchained} { fail "scan: $unchained scan flip-flops are on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan: chain lengths $lengths differ by more than one"
}
puts "check: [dict size $flops] scan flip-flops, chains of $lengths"

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] { puts "CHECK FAIL $failure" }
    error "[llength $failures] floorplan or scan failures in $path"
}
puts "CHECK PASS floorplan and scan of $path"
