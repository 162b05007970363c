# Clock of the array
#
# The tree builder gets only the strip. Before it runs, the tile clock pins
# come off the two clock muxes, the fall group's mux leaves the clock net
# altogether, and a root buffer beside the rise group's mux takes the strip.
# After it, each mux drives a root buffer of its group, and every tile gets a
# trunk of its own from that root: a buffer at the foot of the tile's column
# in the strip and one in every channel up to the tile's clock pin at the
# middle of its south edge. The trunks are then padded beside their pins until
# every tile's clock arrives with the latest one, and the strip's tree (or the
# trunks) are padded until the strip's mean register latency meets the
# tiles', their own insertion delay included, as closely as the slow and fast
# corners together allow. The tree builder stops with CTS-0114 on generated
# clocks at the muxes, so none are created.
#
# The tree builder balances the strip's clock gates against its ungated
# registers, not the registers behind the gates, and its insertion-delay
# model padded whole branches by up to 14 buffers, so it runs without that
# model and the strip is balanced by pads afterwards, from the root down to
# every leaf. At global route the trunks are trimmed once more on the
# router's wires, and after the flow's global route the strip and the trunks
# are padded once more on its wires, since the wires that the router lays
# round the tiles take up to twice the delay that placement estimates.
#
#   array_clock_detach     before clock_tree_synthesis
#   array_clock_channels   after it: branches to the cells above the strip
#   array_clock_balance    then, ahead of the trunks
#   array_clock_trunks     then, ahead of timing repair
#   array_clock_trace PIN  the stages from a mux to PIN, with their arrivals
#   array_clock_skew       core-clock skew over the strip and the tiles' registers
#   array_clock_retrim     before the flow's global route
#   array_clock_regrt      after it, on its wires, with incremental routes

uplevel #0 [list source $::env(ARRAY_OUTLINE_TCL)]
set ::array_root_cell BUFx16f_ASAP7_75t_L
set ::array_trunk_cell BUFx12_ASAP7_75t_L
set ::array_pad_cell BUFx4_ASAP7_75t_L
set ::array_clock_tolerance 8.0
set ::array_pad_step 24.0

proc array_dbu {} { return [[ord::get_db_block] getDbUnitsPerMicron] }
proc array_root {mux} { return "clock_root_[string map {/ _} $mux]" }

# The root buffer that a mux drives, or NULL; insert_buffer puts it in the
# mux's own hierarchy with a number after the name, so it is found as the
# mux's load
proc array_root_of {mux} {
    set net [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match *[array_root $mux]* [[$term getInst] getName]]} { return [$term getInst] }
    }
    return NULL
}

# Middle of each channel between tile rows, by the row above it
proc array_channel_centres {} {
    set centres {}
    foreach row {1 2} {
        set below [expr {[lindex [dict get $::array_sites u_tile_r[expr {$row - 1}]c0] 1] + $::array_tile_h}]
        set above [lindex [dict get $::array_sites u_tile_r${row}c0] 1]
        dict set centres $row [expr {($below + $above) / 2.0}]
    }
    return $centres
}

# The channel nearest to a height in um, or 0 when the strip's top is nearer
proc array_channel_band {y} {
    set band 0
    set best [expr {abs($y - $::array_strip)}]
    dict for {row centre} [array_channel_centres] {
        if {abs($y - $centre) < $best} {
            set best [expr {abs($y - $centre)}]
            set band $row
        }
    }
    return $band
}

proc array_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return "NULL"
}

proc array_location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / double([array_dbu])}] [expr {$y / double([array_dbu])}]]
}

# A spot on the row nearest to (x, y) um; detailed placement settles it
proc array_row_near {x y} {
    set best ""
    set distance 1e30
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2.0 / [array_dbu]}]
        set x0 [expr {[$box xMin] / double([array_dbu]) + 1.0}]
        set x1 [expr {[$box xMax] / double([array_dbu]) - 1.0}]
        set near_x [expr {min(max($x, $x0), $x1)}]
        set d [expr {abs($near_x - $x) + abs($row_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [list $near_x $row_y]
        }
    }
    return $best
}

proc array_clock_detach {} {
    set block [ord::get_db_block]
    set ::array_tile_muxes {}
    set ::array_idle_inputs {}
    set muxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        set driver [array_driver [$pin getNet]]
        if {$driver eq "NULL"} { utl::error FLW 921 "clock: no driver on the clock of [$inst getName]" }
        set mux [[$driver getInst] getName]
        dict set ::array_tile_muxes [$inst getName] $mux
        dict set muxes $mux $driver
        $pin disconnect
    }

    # Registers and clock gates placed nearer a channel between tile rows than
    # the strip (the input stream's entry lines and their gates lie in the
    # channel between rows 0 and 1) leave the tree as well. With them on it,
    # the builder put the strip's upper buffers in that channel, and the
    # router took their nets round u_tile_r0c0 down the channel between
    # columns 0 and 1 (about 90 um of detour and 138 ps; runs: array_open_m6).
    # array_clock_channels gives them branches of their own.
    set ::array_channel_pins {}
    dict for {mux driver} $muxes {
        foreach term [[$driver getNet] getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ![$master isSequential]} continue
            set band [array_channel_band [lindex [array_location $inst] 1]]
            if {$band == 0} continue
            dict set ::array_channel_pins [$term getName] [list $mux $band]
            $term disconnect
        }
    }

    dict for {mux driver} $muxes {
        set net [$driver getNet]
        set location [array_location [$driver getInst]]
        if {[llength [$net getITerms]] > 1} {
            # The strip's mux: a strong root beside it, so its tree starts there
            insert_buffer -buffer_cell $::array_root_cell -net [get_nets [$net getName]] \
                -location [array_row_near {*}$location] -buffer_name [array_root $mux] -net_name [array_root $mux]_net
            continue
        }

        # A mux that now drives nothing (the fall group's) leaves the tree, or
        # the builder delays its input to match the strip's tree below the
        # other mux. Its inputs go back beside the other mux's afterwards.
        foreach term [[$driver getInst] getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            foreach other [[$term getNet] getITerms] {
                if {$other ne $term && [[$other getMTerm] getName] eq [[$term getMTerm] getName]
                    && [[$other getInst] getName] in [dict keys $muxes]} {
                    dict set ::array_idle_inputs $term $other
                }
            }
            if {[dict exists $::array_idle_inputs $term]} { $term disconnect }
        }
    }
    puts "clock: [dict size $::array_tile_muxes] tile clock pins, [dict size $::array_channel_pins] clock pins in the channels and [dict size $::array_idle_inputs] idle mux inputs off the tree"
}

# The cells that array_clock_detach took off the tree for their channel get
# a branch from the strip's root for each channel: a buffer at the strip's
# top in the west margin, one in the margin at the middle of each channel up
# to theirs, and there a leaf buffer for each stretch of the channel that has
# such cells, at their centre. The branch climbs in the margin, where the
# tiles block nothing. Named without _trunk_, these buffers are the strip's
# tree for array_clock_balance and array_clock_regrt, which pad them as they
# pad the builder's.
set ::array_channel_stretch 30.0
set ::array_channel_leaf_pins 12
# Registers behind one buffer of a clock gate in the channels
set ::array_gate_leaf_pins 6

# The stretch of a cell at (x, y) um: 30 um of its channel, or 30 um of the
# side margin's height when it lies in the west or east margin beside the
# tiles, so that a leaf never joins cells of a margin with others far along
# a channel
proc array_channel_stretch_of {x y} {
    set west [lindex [dict get $::array_sites u_tile_r0c0] 0]
    set east [expr {[lindex [dict get $::array_sites u_tile_r0c2] 0] + $::array_tile_w}]
    if {$x < $west} { return w[expr {int($y / $::array_channel_stretch)}] }
    if {$x > $east} { return e[expr {int($y / $::array_channel_stretch)}] }
    return [expr {int($x / $::array_channel_stretch)}]
}

# Items {name x y} in order along their longer spread, x along a channel and
# y up a side margin
proc array_in_order {placed} {
    set xs [lmap item $placed { lindex $item 1 }]
    set ys [lmap item $placed { lindex $item 2 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [lsort -real -index [expr {$spread_y > $spread_x ? 2 : 1}] $placed]
}

# Pin names for get_pins: it reads a single name as a list, which drops the
# backslashes before brackets, so a list of database names loses them here
proc array_sta_names {pins} { return [lmap pin $pins { string map {\\ {}} $pin }] }

# A buffer before a set of loads on one net, at (x, y) um; returns its input
# pin's name, found from the loads' new driver, since insert_buffer may put
# the buffer into the loads' hierarchy under a name of its own
proc array_buffer_loads {pins cell x y name} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins [array_sta_names $pins]] \
        -location [array_row_near $x $y] -buffer_name $name -net_name ${name}_net
    set driver [array_driver [[[ord::get_db_block] findITerm [lindex $pins 0]] getNet]]
    if {$driver eq "NULL" || ![string match *$name* [[$driver getInst] getName]]} {
        utl::error FLW 925 "clock: no buffer $name before [lindex $pins 0]"
    }
    return [[[$driver getInst] findITerm A] getName]
}

proc array_clock_channels {} {
    if {![info exists ::array_channel_pins] || ![dict size $::array_channel_pins]} return
    set block [ord::get_db_block]
    set centres [array_channel_centres]
    set climb_x [expr {[lindex [dict get $::array_sites u_tile_r0c0] 0] - $::array_margin_x / 2.0}]
    set groups {}
    dict for {pin place} $::array_channel_pins {
        lassign $place mux band
        set root [array_root_of $mux]
        if {$root eq "NULL"} { utl::error FLW 924 "clock: no root buffer at $mux for the cells in the channels" }
        set term [$block findITerm $pin]
        lassign [array_location [$term getInst]] x y
        dict lappend groups [list $mux $band [array_channel_stretch_of $x $y]] $pin
        $term connect [[$root findITerm Y] getNet]
    }
    estimate_parasitics -placement

    # The builder no longer reaches the clock gates among them, and a gate
    # driving its 16 or 17 registers alone gave them a 219 ps clock slew at
    # slow after the tree (limit 60 ps). One buffer at the registers' centre
    # left 120 ps at typical on the registers of an entry line that the
    # placer had spread along 40 um of the channel (runs: array_frozen), so a
    # gate's registers, in order along the channel, get a buffer for every
    # few of them at their own centre.
    set gates 0
    set gate_buffers 0
    dict for {pin place} $::array_channel_pins {
        set inst [[$block findITerm $pin] getInst]
        if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set placed {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            lappend placed [list [$term getName] {*}[array_location [$term getInst]]]
        }
        if {![llength $placed]} continue
        incr gates
        set placed [array_in_order $placed]
        set chunks [expr {int(ceil([llength $placed] / double($::array_gate_leaf_pins)))}]
        set size [expr {int(ceil([llength $placed] / double($chunks)))}]
        for {set first 0} {$first < [llength $placed]} {incr first $size} {
            set chunk [lrange $placed $first [expr {$first + $size - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach item $chunk {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            incr gate_buffers
            array_buffer_loads [lmap item $chunk { lindex $item 0 }] $::array_trunk_cell \
                [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}] channel_gate_clock_${gates}_$first
        }
    }
    puts "clock: $gate_buffers buffers behind the $gates clock gates in the channels"

    # A leaf buffer for every few pins of a stretch, in order along it: with
    # 48 on one, its registers went onto one pad in the strip's balance and
    # reached a 96 ps clock slew
    set bands {}
    dict for {key pins} $groups {
        lassign $key mux band stretch
        set placed {}
        foreach pin $pins { lappend placed [list $pin {*}[array_location [[$block findITerm $pin] getInst]]] }
        set placed [array_in_order $placed]
        for {set first 0} {$first < [llength $placed]} {incr first $::array_channel_leaf_pins} {
            set chunk [lrange $placed $first [expr {$first + $::array_channel_leaf_pins - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach item $chunk {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            set name channel_clock_${band}_${stretch}_[expr {$first / $::array_channel_leaf_pins}]
            dict lappend bands [list $mux $band] [array_buffer_loads [lmap item $chunk { lindex $item 0 }] \
                $::array_trunk_cell [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}] $name]
            puts "clock: $name drives [llength $chunk] clock pins in channel $band"
        }
    }
    dict for {key inputs} $bands {
        lassign $key mux band
        set input [array_buffer_loads $inputs $::array_trunk_cell $climb_x [dict get $centres $band] channel_clock_${band}_climb$band]
        for {set up [expr {$band - 1}]} {$up >= 1} {incr up -1} {
            set input [array_buffer_loads [list $input] $::array_trunk_cell $climb_x [dict get $centres $up] channel_clock_${band}_climb$up]
        }
        array_buffer_loads [list $input] $::array_trunk_cell $climb_x [expr {$::array_strip - 1.0}] channel_clock_${band}_foot
        puts "clock: channel $band's branch climbs at x [format %.2f $climb_x] um from the strip's root"
    }
    estimate_parasitics -placement
}

# Clock gates far from their tree. The tree builder puts a gate's first
# buffer at the gate's registers, so where those lie far from the gate (the
# output FIFO's lanes in the east margin, 76 to 96 um from their gates in the
# strip) the gate, an ICGx1, drove the whole way to it, with 486 ps of slew
# at SS at sign-off (runs: array_margins). That buffer moves beside the gate
# and drives the long wire itself.
set ::array_gate_reach 30.0
proc array_clock_gate_loads {} {
    set block [ord::get_db_block]
    set reach [expr {$::array_gate_reach * [array_dbu]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { lappend loads [$term getInst] }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} continue
        lassign [$inst getLocation] gate_x gate_y
        lassign [$load getLocation] load_x load_y
        if {abs($load_x - $gate_x) + abs($load_y - $gate_y) <= $reach} continue
        lassign [array_row_near [expr {$gate_x / double([array_dbu])}] [expr {$gate_y / double([array_dbu])}]] x y
        $load setLocation [expr {round($x * [array_dbu])}] [expr {round($y * [array_dbu])}]
        incr moved
    }
    puts "clock: $moved first buffers of clock gates moved beside their gate"
}

# Leaves spread too far. The tree builder's clusters keep within 20 um, but a
# leaf whose registers lie partly in the strip and partly up a side margin
# ran 90 um of wire, with 125 ps of clock slew at TT (limit 60 ps). A leaf
# whose registers span more than array_leaf_span um (half the perimeter of
# their box) gets a buffer for every few of them, in order along their
# longer spread, at their own centre, as the channels' clock gates do.
set ::array_leaf_span 40.0
proc array_clock_leaf_split {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict lappend nets [[$clock getNet] getName] [$clock getName]
    }
    set split 0
    set buffers 0
    dict for {name pins} $nets {
        if {[llength $pins] < 2} continue
        # The registers alone are split off; other loads (the tree builder's
        # dummy loads) stay on the leaf
        set placed {}
        foreach pin $pins { lappend placed [list $pin {*}[array_location [[$block findITerm $pin] getInst]]] }
        set xs [lmap item $placed { lindex $item 1 }]
        set ys [lmap item $placed { lindex $item 2 }]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $::array_leaf_span} continue
        incr split
        set placed [array_in_order $placed]
        set chunks [expr {int(ceil([llength $placed] / double($::array_gate_leaf_pins)))}]
        set size [expr {int(ceil([llength $placed] / double($chunks)))}]
        for {set first 0} {$first < [llength $placed]} {incr first $size} {
            set chunk [lrange $placed $first [expr {$first + $size - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach item $chunk {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            incr buffers
            array_buffer_loads [lmap item $chunk { lindex $item 0 }] $::array_trunk_cell \
                [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}] leaf_split_${split}_$first
        }
    }
    puts "clock: $split leaves over $::array_leaf_span um split by $buffers buffers"
    estimate_parasitics -placement
}

# One buffer in front of a pin, at (x, y) um
proc array_buffer_before {pin cell x y name} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [array_row_near $x $y] \
        -buffer_name $name -net_name ${name}_net
}

proc array_arrival {pin corner} {
    if {$corner eq "slow"} { return [get_property [get_pins $pin] arrival_max_rise] }
    return [get_property [get_pins $pin] arrival_min_rise]
}

# The tile's own insertion delay, least and most, from its Liberty view
proc array_tile_insertion_range {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $kind;"
        append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}
        if {![regexp $pattern $text -> value]} { utl::error FLW 922 "clock: no $kind in $lib" }
        lappend found $value
    }
    return $found
}

proc array_tile_insertion {lib} {
    lassign [array_tile_insertion_range $lib] least most
    return [expr {($least + $most) / 2.0}]
}

# Register clock pins below a clock net, through buffers and inverters
proc array_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
            lappend sinks [$term getName]
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            set out [[$term getInst] findITerm Y]
            if {[$out getNet] ne "NULL"} { lappend sinks {*}[array_sinks [$out getNet]] }
        }
    }
    return $sinks
}

proc array_mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [array_arrival $pin $corner]}] }
    return [expr {$sum / [llength $pins]}]
}

# Mean clock arrival over the strip's registers. The timer's own mean takes
# the tiles' clock pins for registers, without their insertion delay.
proc array_strip_mean {corner} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { lappend pins [$clock getName] }
    }
    return [array_mean_arrival $pins $corner]
}

# Register clock pins anywhere below a clock net, through buffers,
# inverters and clock gates
proc array_registers_below {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^ICG} [$master getName]]} {
            set out [$inst findITerm GCLK]
        } elseif {[$master isSequential]} {
            lappend sinks [$term getName]
            continue
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            set out [$inst findITerm Y]
        } else {
            continue
        }
        if {[$out getNet] ne "NULL"} { lappend sinks {*}[array_registers_below [$out getNet]] }
    }
    return $sinks
}

# The pin before which a cell's pad goes: a gate's clock or a buffer's input
proc array_pad_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} { return [$inst getName]/CLK }
    if {[regexp {^(BUF|INV|CKINV)} $master]} { return [$inst getName]/A }
    return ""
}

proc array_pad_before {inst count} {
    set pin [array_pad_pin $inst]
    lassign [array_location $inst] x y
    set base [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    for {set index 0} {$index < $count} {incr index} {
        incr ::array_strip_pad_count
        array_buffer_before $pin $::array_pad_cell $x $y ${base}_strip_pad$::array_strip_pad_count
    }
}

# Leaves of the strip's tree: each cell that drives register clock pins, with
# those pins
proc array_strip_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set driver [array_driver [$clock getNet]]
        if {$driver eq "NULL"} continue
        dict lappend leaves [[$driver getInst] getName] [$clock getName]
    }
    return $leaves
}

proc array_leaf_means {leaves corner} {
    set means {}
    dict for {leaf pins} $leaves { dict set means $leaf [array_mean_arrival $pins $corner] }
    return $means
}

# Pads before each node, so that the latest leaf below it meets the target.
# A node is a cell whose pad pin is known, with the leaves below it.
proc array_pad_nodes {nodes target} {
    set block [ord::get_db_block]
    set means [array_leaf_means [array_strip_leaves] slow]
    set padded 0
    dict for {node below} $nodes {
        set latest -1e30
        foreach leaf $below {
            if {[dict exists $means $leaf]} { set latest [expr {max($latest, [dict get $means $leaf])}] }
        }
        set count [expr {int(($target - $latest) / $::array_pad_step)}]
        if {$count <= 0} continue
        array_pad_before [$block findInst $node] $count
        incr padded $count
    }
    estimate_parasitics -placement
    return $padded
}

# Leaves below a net: the leaf cells that its registers hang on
proc array_leaves_below {net owner} {
    set found {}
    foreach pin [array_registers_below $net] {
        if {[dict exists $owner $pin]} { dict set found [dict get $owner $pin] 1 }
    }
    return [dict keys $found]
}

# The strip's tree is balanced by pads, from the root down, level by level:
# each cell of a level gets pads until the latest leaf below it meets the
# latest leaf of the strip, so that shared branches take the common delay
# once. The tree builder runs without its insertion-delay model, which
# padded whole branches by up to 14 buffers for gates whose registers sat
# across the strip.
proc array_clock_balance {} {
    uplevel #0 source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set ::array_strip_pad_count 0

    set leaves [array_strip_leaves]
    set owner {}
    dict for {leaf pins} $leaves {
        foreach pin $pins { dict set owner $pin $leaf }
    }
    set means [array_leaf_means $leaves slow]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "clock: %d leaves, %d registers; leaf means %.1f to %.1f ps at slow" [dict size $leaves] \
        [dict size $owner] [tcl::mathfunc::min {*}[dict values $means]] $target]

    set frontier {}
    foreach mux [lsort -unique [dict values $::array_tile_muxes]] {
        set root [array_root_of $mux]
        if {$root ne "NULL"} { lappend frontier [[$root findITerm Y] getNet] }
    }
    for {set level 0} {$level < 16 && [llength $frontier]} {incr level} {
        set nodes {}
        set next {}
        foreach net $frontier {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[array_pad_pin $inst] eq "" || [string match *_trunk_* [$inst getName]]} continue
                set out [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
                if {[$out getNet] eq "NULL"} continue
                set below [array_leaves_below [$out getNet] $owner]
                if {![llength $below]} continue
                dict set nodes [$inst getName] $below
                lappend next [$out getNet]
            }
        }
        if {![dict size $nodes]} break
        puts "clock: level $level, [array_pad_nodes $nodes $target] pads before [dict size $nodes] cells"
        set frontier $next
    }

    # Leaves again, since a pad's delay depends on its wire and load. A leaf
    # that also drives other clock cells cannot be padded without delaying
    # them, so its registers first move onto a pad of their own.
    for {set round 0} {$round < 4} {incr round} {
        set leaves [array_strip_leaves]
        set means [array_leaf_means $leaves slow]
        set split 0
        set removed 0
        set nodes {}
        dict for {leaf pins} $leaves {
            set inst [$block findInst $leaf]
            if {[array_pad_pin $inst] eq ""} continue
            set out [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
            if {[llength [[$out getNet] getITerms]] - 1 > [llength $pins]} {
                if {$target - [dict get $means $leaf] < $::array_pad_step * 0.7} continue
                # The pad sits at its registers' centre (at the first of them
                # it drove 5 registers over 56 um with a 63 ps slew)
                set sum_x 0.0
                set sum_y 0.0
                foreach pin $pins {
                    lassign [array_location [[$block findITerm $pin] getInst]] px py
                    set sum_x [expr {$sum_x + $px}]
                    set sum_y [expr {$sum_y + $py}]
                }
                set x [expr {$sum_x / [llength $pins]}]
                set y [expr {$sum_y / [llength $pins]}]
                incr ::array_strip_pad_count
                set loads {}
                foreach pin $pins { lappend loads {*}[get_pins $pin] }
                insert_buffer -buffer_cell $::array_pad_cell -load_pins $loads -location [array_row_near $x $y] \
                    -buffer_name [regsub -all {[^A-Za-z0-9]+} $leaf _]_leaf_pad$::array_strip_pad_count \
                    -net_name [regsub -all {[^A-Za-z0-9]+} $leaf _]_leaf_pad${::array_strip_pad_count}_net
                incr split
                continue
            }
            set late [expr {[dict get $means $leaf] - $target}]
            set driver [array_driver [[$block findITerm [array_pad_pin $inst]] getNet]]
            if {$late > $::array_pad_step * 0.6 && $driver ne "NULL" && [string match *_pad* [[$driver getInst] getName]]
                && [llength [[[[$driver getInst] findITerm Y] getNet] getITerms]] == 2} {
                array_unbuffer [$driver getInst]
                incr removed
                continue
            }
            dict set nodes $leaf [list $leaf]
        }
        if {$split || $removed} { estimate_parasitics -placement }
        set padded [array_pad_nodes $nodes $target]
        puts "clock: round $round, $split leaves split, $removed pads taken out, $padded pads before leaves"
        if {!$padded && !$split && !$removed} break
    }

    set leaves [array_strip_leaves]
    set means [array_leaf_means $leaves slow]
    set fast [array_leaf_means $leaves fast]
    puts [format "clock: %d pads in the strip; leaf means %.1f to %.1f ps at slow, %.1f to %.1f ps at fast" \
        $::array_strip_pad_count [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
        [tcl::mathfunc::min {*}[dict values $fast]] [tcl::mathfunc::max {*}[dict values $fast]]]
}

# Takes a buffer out of its net: its loads go back on its input's net
proc array_unbuffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach term [$output getITerms] {
        if {[$term getInst] ne $buffer} {
            $term disconnect
            $term connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc array_pad_tile {tile} {
    lassign [dict get $::array_sites $tile] tile_x tile_y
    set pads [expr {[dict get $::array_tile_pads $tile] + 1}]
    array_buffer_before $tile/clk $::array_pad_cell [expr {$tile_x + $::array_tile_w / 2.0}] [expr {$tile_y - 1.0}] ${tile}_trunk_pad$pads
    dict set ::array_tile_pads $tile $pads
}

proc array_pad_strip {root} {
    set loads {}
    foreach term [[[$root findITerm Y] getNet] getITerms] {
        if {[$term isInputSignal] && ![string match *_trunk_* [[$term getInst] getName]]} { lappend loads [$term getName] }
    }
    incr ::array_strip_pads
    insert_buffer -buffer_cell $::array_trunk_cell -load_pins [get_pins $loads] \
        -location [array_row_near {*}[array_location $root]] \
        -buffer_name strip_clock_pad$::array_strip_pads -net_name strip_clock_pad${::array_strip_pads}_net
}

proc array_clock_trunks {} {
    uplevel #0 source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]

    # Trunk stages: the foot of the column in the strip, then the middle of
    # each channel below the tile. A trunk to an upper row climbs in the
    # vertical channel west of its column and turns to the pin only in the
    # channel right below the tile. Drawn straight up the middle, its wires
    # crossed the tiles, where of the clock's layers only M7 is free, and the
    # router sent them round through the channels at nearly twice the
    # estimated length (up to 155 ps a stage at SS).
    set strip_top [expr {$::array_strip - 1.0}]
    set channel_y [array_channel_centres]

    # The pins go back on their groups' roots, and the parasitics are estimated
    # again, because the estimator misses a connection made in the database
    # (EST-0104 at the next insert_buffer)
    dict for {term other} $::array_idle_inputs { $term connect [$other getNet] }
    dict for {tile mux} $::array_tile_muxes {
        set root [array_root_of $mux]
        set net [expr {$root ne "NULL" ? [[$root findITerm Y] getNet] : [[[$block findInst $mux] findITerm Y] getNet]}]
        [[$block findInst $tile] findITerm clk] connect $net
    }
    estimate_parasitics -placement
    dict for {tile mux} $::array_tile_muxes {
        if {[array_root_of $mux] eq "NULL"} {
            set net [[[$block findInst $mux] findITerm Y] getNet]
            insert_buffer -buffer_cell $::array_root_cell -net [get_nets [$net getName]] \
                -location [array_row_near {*}[array_location [$block findInst $mux]]] \
                -buffer_name [array_root $mux] -net_name [array_root $mux]_net
        }
    }

    dict for {tile mux} $::array_tile_muxes {
        regexp {r(\d)c(\d)} $tile -> row column
        lassign [dict get $::array_sites $tile] tile_x tile_y
        set pin_x [expr {$tile_x + $::array_tile_w / 2.0}]
        set climb_x [expr {$tile_x - ($column == 0 ? $::array_margin_x : $::array_channel_x) / 2.0}]
        array_buffer_before $tile/clk $::array_trunk_cell [expr {$row == 0 ? $pin_x : $climb_x}] $strip_top ${tile}_trunk_foot
        for {set up 1} {$up <= $row} {incr up} {
            array_buffer_before $tile/clk $::array_trunk_cell [expr {$up == $row ? $pin_x : $climb_x}] \
                [dict get $channel_y $up] ${tile}_trunk_channel$up
        }
    }
    estimate_parasitics -placement

    # Tiles padded beside their pins to the latest one
    set latest 0.0
    dict for {tile mux} $::array_tile_muxes { set latest [expr {max($latest, [array_arrival $tile/clk slow])}] }
    set ::array_tile_pads {}
    dict for {tile mux} $::array_tile_muxes {
        dict set ::array_tile_pads $tile 0
        while {[array_arrival $tile/clk slow] < $latest - $::array_clock_tolerance && [dict get $::array_tile_pads $tile] < 32} {
            array_pad_tile $tile
            estimate_parasitics -placement
        }
    }

    # The strip's registers against the tiles', whose own insertion comes on
    # top of their pins. Pads go at the strip's root while the strip is early
    # at both corners, or before every tile while it is late at both, and
    # stop when another would not bring the worse corner closer.
    set strip_root ""
    foreach mux [lsort -unique [dict values $::array_tile_muxes]] {
        set root [array_root_of $mux]
        foreach term [[[$root findITerm Y] getNet] getITerms] {
            if {[$term isInputSignal] && ![string match *_trunk_* [[$term getInst] getName]]} { set strip_root $root }
        }
    }
    if {$strip_root eq ""} { utl::error FLW 923 "clock: no root drives the strip's tree" }
    set insertion [dict create slow [array_tile_insertion $::env(TILE_LIB_SLOW)] fast [array_tile_insertion $::env(TILE_LIB_FAST)]]
    set step {slow 20.0 fast 13.0}
    set ::array_strip_pads 0
    for {set round 0} {$round < 32} {incr round} {
        set error {}
        foreach corner {slow fast} {
            set tiles [array_mean_arrival [lmap tile [dict keys $::array_tile_muxes] { set pin $tile/clk }] $corner]
            dict set error $corner [expr {[array_strip_mean $corner] - $tiles - [dict get $insertion $corner]}]
        }
        puts [format "clock: strip minus tiles %.1f ps at slow, %.1f ps at fast" [dict get $error slow] [dict get $error fast]]
        set now [expr {max(abs([dict get $error slow]), abs([dict get $error fast]))}]
        if {[dict get $error slow] < 0 && [dict get $error fast] < 0} {
            set sign 1
        } elseif {[dict get $error slow] > 0 && [dict get $error fast] > 0} {
            set sign -1
        } else {
            break
        }
        set next [expr {max(abs([dict get $error slow] + $sign * [dict get $step slow]), abs([dict get $error fast] + $sign * [dict get $step fast]))}]
        if {$next >= $now} break
        set before $error
        if {$sign > 0} {
            array_pad_strip $strip_root
        } else {
            dict for {tile mux} $::array_tile_muxes { array_pad_tile $tile }
        }
        estimate_parasitics -placement
        foreach corner {slow fast} {
            set tiles [array_mean_arrival [lmap tile [dict keys $::array_tile_muxes] { set pin $tile/clk }] $corner]
            set moved [expr {abs([array_strip_mean $corner] - $tiles - [dict get $insertion $corner] - [dict get $before $corner])}]
            if {$moved > 1.0} { dict set step $corner $moved }
        }
    }

    foreach corner {slow fast} {
        puts [format "clock: strip mean %.1f ps at %s, %d pad buffers at its root" [array_strip_mean $corner] $corner $::array_strip_pads]
    }
    dict for {tile mux} $::array_tile_muxes {
        puts [format "clock: %s pin at %.1f ps slow, %.1f ps fast, %d pad buffers" $tile \
            [array_arrival $tile/clk slow] [array_arrival $tile/clk fast] [dict get $::array_tile_pads $tile]]
    }
}

# The stages from the clock port to a pin, with arrival and slew at each
proc array_clock_trace {pin_name} {
    set term [[ord::get_db_block] findITerm $pin_name]
    set lines {}
    for {set depth 0} {$depth < 64 && $term ne "NULL"} {incr depth} {
        set pin [get_pins [$term getName]]
        lappend lines [format "  %-48s %8.1f %8.1f ps, slew %6.1f ps" [$term getName] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
        set driver [array_driver [$term getNet]]
        if {$driver eq "NULL"} break
        set term "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A A1 CLK}} { set term $input }
        }
    }
    puts "clock: $pin_name, max and min arrival"
    foreach line [lreverse $lines] { puts $line }
}

# Core-clock skew over the flat design: the strip's registers, and every
# tile's registers as its pin arrival plus its own insertion delay
proc array_clock_skew {} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { lappend registers [$clock getName] }
    }
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend tiles [$inst getName] }
    }
    foreach corner {slow fast} lib [list $::env(TILE_LIB_SLOW) $::env(TILE_LIB_FAST)] {
        set times [lmap pin $registers { array_arrival $pin $corner }]
        set strip_min [tcl::mathfunc::min {*}$times]
        set strip_max [tcl::mathfunc::max {*}$times]
        lassign [array_tile_insertion_range $lib] least most
        set pins [lmap tile $tiles { array_arrival $tile/clk $corner }]
        set tile_min [expr {[tcl::mathfunc::min {*}$pins] + $least}]
        set tile_max [expr {[tcl::mathfunc::max {*}$pins] + $most}]
        set skew [expr {max($strip_max, $tile_max) - min($strip_min, $tile_min)}]
        puts [format "clock: flat skew %.1f ps at %s; strip registers %.1f to %.1f ps, tile registers %.1f to %.1f ps" \
            $skew $corner $strip_min $strip_max $tile_min $tile_max]
    }
}

# At global route the trunks' wires are known. Each tile's clock is padded or
# loses pads beside its pin until its registers meet the strip's mean at the
# slow corner, and the flow's own global route then starts again.
proc array_clock_retrim {} {
    uplevel #0 source /opt/signoff/sdc.tcl

    # insert_buffer legalizes its buffer, which needs the detailed placer set up
    detailed_placement
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set block [ord::get_db_block]
    set insertion [array_tile_insertion $::env(TILE_LIB_SLOW)]
    set strip [array_strip_mean slow]

    # Every tile is measured before any is changed, since the router's
    # parasitics do not follow an edit
    set ::array_tile_pads {}
    set changes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set tile [$inst getName]
        set pads 0
        set net [[$inst findITerm clk] getNet]
        while {$net ne "NULL"} {
            set driver [array_driver $net]
            if {$driver eq "NULL" || ![string match *_trunk_pad* [[$driver getInst] getName]]} break
            incr pads
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict set ::array_tile_pads $tile $pads
        set error [expr {[array_arrival $tile/clk slow] + $insertion - $strip}]
        set count [expr {int(abs($error) / $::array_pad_step)}]
        set change [expr {$error < 0 ? $count : -min($count, $pads)}]
        dict set changes $tile $change
        puts [format "clock: %s registers %.1f ps from the strip's mean at slow, %d pads, %+d" $tile $error $pads $change]
    }

    set changed 0
    dict for {tile change} $changes {
        set pin [[$block findInst $tile] findITerm clk]
        for {set index 0} {$index < $change} {incr index} { array_pad_tile $tile }
        for {set index 0} {$index < -$change} {incr index} { array_unbuffer [[array_driver [$pin getNet]] getInst] }
        incr changed [expr {abs($change)}]
    }
    if {$changed} { detailed_placement }
}

# At global route, on the router's own wires: the strip's tree is padded from
# the root down until its leaves meet one target, late leaves lose the pads in
# front of them, and the tiles' clocks are padded or lose pads beside their
# pins until their registers meet the strip's. Every round of edits is routed
# incrementally, so the other clock nets keep the wires they were measured on.
# The target is the strip's 95th percentile of leaf means at the slow corner:
# the few leaves above it hang on long branches round the tiles and set the
# skew, and padding every leaf up to the last of them would take thousands of
# pads.
proc array_clock_regrt {} {
    uplevel #0 source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set block [ord::get_db_block]
    set step $::array_pad_step
    set insertion [array_tile_insertion $::env(TILE_LIB_SLOW)]
    if {![info exists ::array_grt_pad_count]} { set ::array_grt_pad_count 0 }
    # The timing graph must exist before a pin's arrival is read
    report_worst_slack -max
    array_clock_skew

    set leaves [array_strip_leaves]
    set means [array_leaf_means $leaves slow]
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
    puts [format "clock: at global route, %d leaves from %.1f to %.1f ps at slow; target %.1f ps" \
        [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]

    for {set round 0} {$round < 3} {incr round} {
        set leaves [array_strip_leaves]
        set means [array_leaf_means $leaves slow]
        set owner {}
        dict for {leaf pins} $leaves {
            foreach pin $pins { dict set owner $pin $leaf }
        }
        # Pads wanted before each cell, from one measurement: a pad before a
        # cell moves every leaf below it by one step
        set offset {}
        dict for {leaf mean} $means { dict set offset $leaf 0.0 }
        set plan {}
        if {$round == 0} {
            # The roots beside the muxes, found by name in a session of its own
            set frontier {}
            foreach inst [$block getInsts] {
                if {[string match *clock_root_* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend frontier [[$inst findITerm Y] getNet]
                }
            }
            if {![llength $frontier]} { utl::error FLW 923 "clock: no root buffer of the strip's tree" }
            for {set level 0} {$level < 24 && [llength $frontier]} {incr level} {
                set next {}
                foreach net $frontier {
                    foreach term [$net getITerms] {
                        if {![$term isInputSignal]} continue
                        set inst [$term getInst]
                        if {[array_pad_pin $inst] eq "" || [string match *_trunk_* [$inst getName]]} continue
                        set out [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
                        if {[$out getNet] eq "NULL"} continue
                        set below [array_leaves_below [$out getNet] $owner]
                        if {![llength $below]} continue
                        lappend next [$out getNet]
                        set latest -1e30
                        foreach leaf $below {
                            set latest [expr {max($latest, [dict get $means $leaf] + [dict get $offset $leaf])}]
                        }
                        set count [expr {int(($target - $latest) / $step)}]
                        if {$count <= 0} continue
                        dict set plan [$inst getName] $count
                        foreach leaf $below { dict set offset $leaf [expr {[dict get $offset $leaf] + $count * $step}] }
                    }
                }
                set frontier $next
            }
        } else {
            dict for {leaf mean} $means {
                set count [expr {int(($target - $mean) / $step)}]
                if {$count > 0} {
                    set inst [$block findInst $leaf]
                    if {[array_pad_pin $inst] eq ""} continue
                    set out [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
                    if {[llength [[$out getNet] getITerms]] - 1 > [llength [dict get $leaves $leaf]]} continue
                    dict set plan $leaf $count
                    dict set offset $leaf [expr {$count * $step}]
                }
            }
        }
        # Late leaves lose a pad that drives only them
        set removals {}
        dict for {leaf mean} $means {
            if {$mean + [dict get $offset $leaf] - $target < $step * 0.6} continue
            set inst [$block findInst $leaf]
            if {[array_pad_pin $inst] eq ""} continue
            set driver [array_driver [[$block findITerm [array_pad_pin $inst]] getNet]]
            if {$driver ne "NULL" && [string match *_pad* [[$driver getInst] getName]]
                && ![string match *_trunk_* [[$driver getInst] getName]]
                && [llength [[[[$driver getInst] findITerm Y] getNet] getITerms]] == 2} {
                lappend removals [[$driver getInst] getName]
            }
        }
        # The tiles, against the strip's mean as the plan leaves it
        set sum 0.0
        set count_pins 0
        dict for {leaf pins} $leaves {
            set sum [expr {$sum + ([dict get $means $leaf] + [dict get $offset $leaf]) * [llength $pins]}]
            incr count_pins [llength $pins]
        }
        set strip [expr {$sum / $count_pins}]
        set tiles {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set tile [$inst getName]
            set error [expr {[array_arrival $tile/clk slow] + $insertion - $strip}]
            set change [expr {-round($error / $step)}]
            set pads 0
            set net [[$inst findITerm clk] getNet]
            while {$net ne "NULL"} {
                set driver [array_driver $net]
                if {$driver eq "NULL" || ![string match *_trunk_pad* [[$driver getInst] getName]]} break
                incr pads
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {$change < -$pads} { set change [expr {-$pads}] }
            if {$change != 0} { dict set tiles $tile $change }
            puts [format "clock: round %d, %s registers %+.1f ps from the strip's planned mean %.1f ps, %d pads, %+d" \
                $round $tile $error $strip $pads $change]
        }

        set added 0
        foreach {node count} $plan { incr added $count }
        puts "clock: round $round, $added pads before [dict size $plan] cells, [llength $removals] pads taken out, [dict size $tiles] tiles changed"
        if {!$added && ![llength $removals] && ![dict size $tiles]} break
        # A round that only took pads out (three, and four tiles' trunks
        # changed) ended in EST-0104 (inconsistent parasitics state) after
        # its incremental route (runs: array_rate), so such a round is left
        # out and the pads stay as the round before put them.
        if {!$added} {
            puts "clock: round $round adds no pad and is left out"
            break
        }

        # insert_buffer legalizes its buffer, which needs the detailed placer set up
        global_route -start_incremental
        detailed_placement
        dict for {node count} $plan {
            set inst [$block findInst $node]
            set pin [array_pad_pin $inst]
            lassign [array_location $inst] x y
            set base [regsub -all {[^A-Za-z0-9]+} $node _]
            for {set index 0} {$index < $count} {incr index} {
                incr ::array_grt_pad_count
                array_buffer_before $pin $::array_pad_cell $x $y ${base}_grt_pad$::array_grt_pad_count
            }
        }
        foreach name $removals { array_unbuffer [$block findInst $name] }
        dict for {tile change} $tiles {
            lassign [dict get $::array_sites $tile] tile_x tile_y
            set pin [[$block findInst $tile] findITerm clk]
            for {set index 0} {$index < $change} {incr index} {
                incr ::array_grt_pad_count
                array_buffer_before $tile/clk $::array_pad_cell [expr {$tile_x + $::array_tile_w / 2.0}] \
                    [expr {$tile_y - 1.0}] ${tile}_trunk_pad_g$::array_grt_pad_count
            }
            for {set index 0} {$index < -$change} {incr index} { array_unbuffer [[array_driver [$pin getNet]] getInst] }
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        array_clock_skew
    }
}
