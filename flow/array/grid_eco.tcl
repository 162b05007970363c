# Grid ECO on the array's routed database (ORFS 'make run' with ECO_SOURCE),
# written as RESULTS_DIR/5_route.odb and .sdc for the stock final stage.
#
# Each M8 and M9 strap of the grid (flow/array/pdn.tcl) gets a twin of its
# own net a quarter of the pitch further along it (north on M8, east on M9),
# in the free track between the VDD/VSS pairs, which doubles the
# conductance of both layers. Twins meet the straps of their net by the
# grid's own V8 arrays at every full crossing, and the M7 straps by its V7
# arrays. M8 and M9 hold no signal wires (the top routes signals up to M7),
# so no signal net is touched. A twin that would enter the notch is cut back
# to where the straps that stop there end; one that would leave the die, or
# crosses no strap of its net in full, is left out.
#
# Sign-off's static analysis of the first ECO round's layout read 2.40% of
# VSS drop at the strip's west end with the single straps, and 1.41% on
# this stage's layout (runs: array_eco_grid).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(ECO_SOURCE)
source $::env(ARRAY_OUTLINE_TCL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {um} { return [expr {round($um * $::dbu)}] }

# The straps' rule from the outline: a VDD/VSS pair at each pitch
set pitch [dict get $array_straps M9 pitch]
if {[dict get $array_straps M8 pitch] != $pitch} { utl::error FLW 940 "grid eco: M8 and M9 straps at different pitches" }
set offset [to_dbu [expr {$pitch / 4.0}]]
set die [$block getDieArea]
lassign $array_notch nx0 ny0 nx1 ny1
set notch [list [to_dbu $nx0] [to_dbu $ny0] [to_dbu $nx1] [to_dbu $ny1]]

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

# The grid's straps and vias, by net and layer
set vias [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach layer {M7 M8 M9} { set straps($name,$layer) {} }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                dict set vias [$via getName] $via
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M7 M8 M9} || [$box getWireShapeType] ne "STRIPE"} continue
            lappend straps($name,$layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# The via arrays that the grid uses at full crossings of a strap of M7 or M8
# with one of the layer above
proc grid_via {vias prefix width height} {
    foreach {name via} $vias {
        if {[string match "${prefix}_*" $name]} {
            set box [$via getBBox]
            if {[$box getDX] == $width && [$box getDY] == $height} { return $via }
        }
    }
    utl::error FLW 941 "grid eco: no via $prefix of $width by $height in the grid"
}

# The far end of the straps that stop at the notch: M9 straps (upright) over
# the notch's columns, M8 straps (along x) in its rows
proc notch_end {boxes axis notch} {
    lassign $notch nx0 ny0 nx1 ny1
    set ends {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$axis eq "y" && $x0 >= $nx0} { lappend ends $y1 }
        if {$axis eq "x" && $y0 >= $ny0} { lappend ends $x1 }
    }
    if {![llength $ends]} { utl::error FLW 942 "grid eco: no strap ends at the notch" }
    return [tcl::mathfunc::max {*}$ends]
}

# One width a layer, or the grid is not the one that this stage knows
proc strap_width {boxes axis} {
    set widths [lsort -unique [lmap b $boxes { expr {$axis eq "x" ? [lindex $b 2] - [lindex $b 0] : [lindex $b 3] - [lindex $b 1]} }]]
    if {[llength $widths] != 1} { utl::error FLW 944 "grid eco: straps of several widths: $widths" }
    return $widths
}
set width_7 [strap_width [concat $straps(VDD,M7) $straps(VSS,M7)] x]
set width_8 [strap_width [concat $straps(VDD,M8) $straps(VSS,M8)] y]
set width_9 [strap_width [concat $straps(VDD,M9) $straps(VSS,M9)] x]
set via_8 [grid_via $vias via8_9 $width_9 $width_8]
set via_7 [grid_via $vias via7_8 $width_7 $width_8]
puts "grid eco: M7 $width_7 M8 $width_8 M9 $width_9 dbu wide; vias [$via_7 getName] [$via_8 getName]"

# Full crossings of two sets of straps: the lower runs along x (M8) or is
# upright (M7), the upper upright (M9) or along x (M8)
proc crossings {lower upper width_x width_y} {
    set found {}
    foreach a $lower {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $upper {
            lassign $b bx0 by0 bx1 by1
            set x0 [expr {max($ax0, $bx0)}]; set x1 [expr {min($ax1, $bx1)}]
            set y0 [expr {max($ay0, $by0)}]; set y1 [expr {min($ay1, $by1)}]
            if {$x1 - $x0 != $width_x || $y1 - $y0 != $width_y} continue
            lappend found [list $x0 $y0 $x1 $y1]
        }
    }
    return $found
}
# Twins, checked against every M8 or M9 shape of either net for spacing. A
# twin stays only where it crosses a strap of its own net in full, so that
# it gets vias: an M8 twin an M9 or M7 strap, an M9 twin an M8 strap.
set all_8 [concat $straps(VDD,M8) $straps(VSS,M8)]
set all_9 [concat $straps(VDD,M9) $straps(VSS,M9)]
set spacing [to_dbu 1.0]
proc clear_of {box others spacing} {
    lassign $box x0 y0 x1 y1
    set grown [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    foreach other $others { if {[boxes_overlap $grown $other]} { return 0 } }
    return 1
}
set dropped 0
foreach name {VDD VSS} {
    foreach layer {M8 M9} {
        set boxes $straps($name,$layer)
        set others [expr {$layer eq "M8" ? $all_8 : $all_9}]
        set axis [expr {$layer eq "M8" ? "x" : "y"}]
        set end [notch_end $boxes $axis $notch]
        set twins($name,$layer) {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$layer eq "M8"} { incr y0 $offset; incr y1 $offset } else { incr x0 $offset; incr x1 $offset }
            set twin [list $x0 $y0 $x1 $y1]
            if {[boxes_overlap $twin $notch]} {
                if {$layer eq "M8"} { set x1 [expr {min($x1, $end)}] } else { set y1 [expr {min($y1, $end)}] }
                set twin [list $x0 $y0 $x1 $y1]
            }
            if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]
                || [boxes_overlap $twin $notch] || ![clear_of $twin $others $spacing]} {
                incr dropped
                continue
            }
            if {$layer eq "M8"} {
                set joins [llength [concat [crossings [list $twin] $straps($name,M9) $width_9 $width_8] \
                    [crossings $straps($name,M7) [list $twin] $width_7 $width_8]]]
            } else {
                set joins [llength [crossings $straps($name,M8) [list $twin] $width_9 $width_8]]
            }
            if {!$joins} {
                incr dropped
                continue
            }
            lappend twins($name,$layer) $twin
        }
    }
}

set counts [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    set new_8 $twins($name,M8)
    set new_9 $twins($name,M9)
    foreach layer {M8 M9} {
        foreach box $twins($name,$layer) {
            odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box STRIPE
        }
    }
    set old_8 $straps($name,M8)
    set old_9 $straps($name,M9)
    set n8 0
    foreach cross [concat [crossings $new_8 $old_9 $width_9 $width_8] [crossings $old_8 $new_9 $width_9 $width_8] \
        [crossings $new_8 $new_9 $width_9 $width_8]] {
        lassign $cross x0 y0 x1 y1
        odb::dbSBox_create $swire $via_8 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr n8
    }
    set n7 0
    foreach cross [crossings $straps($name,M7) $new_8 $width_7 $width_8] {
        lassign $cross x0 y0 x1 y1
        odb::dbSBox_create $swire $via_7 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr n7
    }
    puts "grid eco: $name twins M8 [llength $new_8] of [llength $old_8], M9 [llength $new_9] of [llength $old_9]; vias V8 $n8 V7 $n7"
    dict set counts $name [list [llength $new_8] [llength $new_9] $n8 $n7]
}
puts "grid eco: $dropped twins left out at the die's edge or the notch, or for want of a full crossing"
foreach name {VDD VSS} {
    lassign [dict get $counts $name] t8 t9 n8 n7
    if {$t8 == 0 || $t9 == 0 || $n8 == 0 || $n7 == 0} {
        utl::error FLW 943 "grid eco: $name got no twins or no vias ($t8 $t9 $n8 $n7)"
    }
}

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/5_route.sdc
