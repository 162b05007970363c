# Scan insertion by odb: every flip-flop becomes a mux-scan flip-flop, and the
# chains are stitched by placement. Shared by the tile and the array.
#
#   scan_swap_flops ENABLE_PORT
#       Before placement. Replaces each DFF(H|L)QNx<n> of the kit by SDF(H|L)x<n>
#       of the same threshold voltage, with SE on ENABLE_PORT's net. Returns the
#       number swapped. Macros keep their own chains and are skipped. A
#       flip-flop of any other kind is an error, because it would be left out
#       of the chains.
#   scan_stitch_chains COUNT IN_PORT OUT_PORT REPORT BUFFER ?FIRST? ?BY_CLOCK?
#       After global placement. Splits the scan flip-flops into COUNT chains of
#       equal length (within one), IN_PORT[c] to OUT_PORT[c] for c from FIRST
#       (default 0), ordered by place, and writes each chain's order to REPORT.
#       With BY_CLOCK set, the registers of each clock net (a clock gate's, or
#       the ungated ones) stay together in the order, so that few shift paths
#       cross between subtrees of the clock and need hold buffers.
#       Each scan port gets a buffer of the master BUFFER, since the flow
#       buffers ports before the chains exist.
#   scan_flops
#       The scan flip-flop instances of the block.
#
# ASAP7's scan flip-flops have only QN, so each stage inverts the shifted bit.

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && [regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc scan_swap_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net $enable_port]
    set swapped 0

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set name [$master getName]
        if {[regexp {^ICG|^SDF[HL]x} $name]} continue
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
            error "scan: [$inst getName] is a $name, which has no scan twin"
        }

        # The twin has the same D, CLK and QN, plus SE and SI
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { error "scan: no SDF${edge}x${drive}_ASAP7_75t_$vt in the libraries" }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        set parent [$inst getModule]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $inst_name]
        if {$parent ne "NULL" && $parent ne [$block getTopModule]} { $parent addInst $inst }
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# Place order along a U: up the western half of the group in bands, and down
# the eastern half, so that a chain starts and ends near the south edge.
proc scan_order {flops band} {
    set xs {}
    foreach inst $flops { lappend xs [list $inst {*}[$inst getLocation]] }
    set xs [lsort -integer -index 1 $xs]
    set half [expr {([llength $xs] + 1) / 2}]
    set order {}
    foreach part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] direction {up down} {
        set rows {}
        foreach entry $part {
            lassign $entry inst x y
            dict lappend rows [expr {$y / $band}] $entry
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$flip} { set row [lreverse $row] }
            foreach entry $row { lappend order [lindex $entry 0] }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# A buffer next to a port, from net FROM to a new net, which is returned
proc scan_port_buffer {port from master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set to [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $to
}

# The place order of every scan flip-flop when each clock net keeps its
# registers together: the nets west to east by their mean x, each in place
# order along its own U
proc scan_order_by_clock {flops band} {
    set groups {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
    }
    set centres {}
    dict for {net members} $groups {
        set sum 0.0
        foreach inst $members { set sum [expr {$sum + [lindex [$inst getLocation] 0]}] }
        lappend centres [list $net [expr {$sum / [llength $members]}]]
    }
    set order {}
    foreach entry [lsort -real -index 1 $centres] {
        lappend order {*}[scan_order [dict get $groups [lindex $entry 0]] $band]
    }
    return $order
}

proc scan_stitch_chains {count in_port out_port report buffer {first 0} {by_clock 0}} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set total [llength $flops]
    if {$total < $count} { error "scan: $total scan flip-flops for $count chains" }
    set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    # Split into vertical strips of equal count, west to east, or cut the
    # order by clock net into equal parts
    set xs {}
    if {$by_clock} {
        foreach inst [scan_order_by_clock $flops $band] { lappend xs [list $inst 0] }
    } else {
        foreach inst $flops { lappend xs [list $inst [lindex [$inst getLocation] 0]] }
        set xs [lsort -integer -index 1 $xs]
    }

    set out [open $report w]
    puts $out "# Generated by flow/common/scan.tcl (scan_stitch_chains) for [$block getName]"
    puts $out "# chain position instance; position 0 is next to $in_port, and every stage inverts"
    set start 0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set length [expr {$total / $count + ($chain - $first < $total % $count ? 1 : 0)}]
        set group {}
        foreach entry [lrange $xs $start [expr {$start + $length - 1}]] { lappend group [lindex $entry 0] }
        incr start $length

        # scan_in -> SI ... QN -> SI ... QN -> scan_out
        set port [$block findBTerm "$in_port\[$chain\]"]
        set previous [scan_port_buffer $port [scan_port_net "$in_port\[$chain\]"] $buffer "scan_in_buffer$chain"]
        set position 0
        if {!$by_clock} { set group [scan_order $group $band] }
        foreach inst $group {
            [$inst findITerm SI] connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
                $qn connect $previous
            }
            puts $out "$chain $position [$inst getName]"
            incr position
        }

        # The RTL ties scan_out low; drop that driver
        set port [$block findBTerm "$out_port\[$chain\]"]
        if {$port eq "NULL"} { error "scan: no port $out_port\[$chain\]" }
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            scan_drop_tie $old
        }
        $port connect [scan_port_buffer $port $previous $buffer "scan_out_buffer$chain"]
        puts $out "# chain $chain length $length"
        puts "scan: chain $chain has $length flip-flops"
    }
    close $out
    return $total
}

# The port's old driver, left without loads once a chain takes the port: a
# tie cell, or a chain of buffers from one (the flow buffers ports before the
# chains exist). Without this the buffer stayed on a dangling net that kept
# the port's name, and the written netlist gave the port two drivers.
proc scan_drop_tie {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[llength [$net getBTerms]] > 0} return
        set terms [$net getITerms]
        if {[llength $terms] != 1 || ![[lindex $terms 0] isOutputSignal]} return
        set inst [[lindex $terms 0] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^TIE(LO|HI)} $master]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        }
        if {![regexp {^BUF} $master]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input eq "NULL"} return
        set net $input
    }
}
