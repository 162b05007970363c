# Flat timing of cgra_array with every tile's netlist and parasitics, one mode and corner.
# With FLAT_LEVEL set to tile, the same of the tile alone.
#
# Run in OpenSTA by scripts/flat_sta.py, which passes the files in FLAT_* variables
# and reads FLAT_OUT/summary.txt. clock_skew.tcl sources this file with
# flat_load_only set, and goes on from the loaded and constrained design.

if {![info exists flat_check]} { set flat_check "FLAT TIMING" }
proc flat_fail {message} {
    puts "$::flat_check FAIL: $message"
    exit 1
}

set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "array"}]
set required {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_OUT}
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
if {$level eq "array"} {
    lappend required FLAT_TOP_NETLIST
    if {$top_spef ne "none"} { lappend required FLAT_TOP_SPEF }
} elseif {$level ne "tile"} {
    flat_fail "FLAT_LEVEL is $level, not array or tile"
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} { flat_fail "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set inputs [concat $::env(FLAT_LIBS) [list $::env(FLAT_SDC) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF)]]
if {$level eq "array"} { lappend inputs $::env(FLAT_TOP_NETLIST) }
if {$level eq "array" && $top_spef ne "none"} { lappend inputs $top_spef }
foreach path $inputs {
    if {![file readable $path]} { flat_fail "missing file $path" }
}
file mkdir $out
set started [clock seconds]
proc elapsed {step} { puts "flat timing: $step after [expr {[clock seconds] - $::started}] s" }

# Libraries and netlists
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_TILE_NETLIST)
if {$level eq "array"} {
    read_verilog $::env(FLAT_TOP_NETLIST)
    set design cgra_array
} else {
    set design cgra_tile
}
if {![link_design $design]} { flat_fail "$design does not link" }

# The tile copies, and cells without a Liberty view. Tap, fill and decap cells
# have no signal pins, so the linker's black boxes for them change no timing.
set tiles {}
set unknown {}
foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {$reference eq "cgra_tile"} {
        lappend tiles [get_full_name $cell]
    } elseif {[get_lib_cells -quiet */$reference] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
        dict incr unknown $reference
    }
}
set tiles [lsort $tiles]
set expected [expr {$level eq "array" ? 8 : 0}]
if {[llength $tiles] != $expected} { flat_fail "[llength $tiles] instances of cgra_tile, not $expected: $tiles" }
foreach tile $tiles {
    foreach cell [get_cells $tile/*] {
        set reference [get_property $cell ref_name]
        if {[get_lib_cells -quiet */$reference] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
            dict incr unknown $reference
        }
    }
}
if {[dict size $unknown]} { flat_fail "cells without Liberty: $unknown" }

# Parasitics. The top's file goes first: a file read at the top replaces a
# net's parasitics, while each tile's file read with -path adds its part of a
# boundary net to the top's, so that the net is whole.
if {$level eq "tile"} {
    read_spef $::env(FLAT_TILE_SPEF)
} else {
    if {$top_spef eq "none"} {
        puts "$::flat_check: NO TOP SPEF. The top's nets have no parasitics, so these figures are for development only."
    } else {
        read_spef $top_spef
    }
    foreach tile $tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
}

elapsed "design and parasitics read"

# Constraints. Port budgets count from the propagated tree, so the helper that
# the SDC sources needs the tree marked built before the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The kit's slew limit holds on every pin and port, whatever the SDC sets.
# The Liberty limits still apply where they are lower.
set_max_transition 320 [current_design]
elapsed "constraints read"

# The clock edge that each register's cell acts on, from its Liberty arcs
proc active_edge {pin} {
    set cell [get_lib_cells -quiet */[get_property [get_cells -of_objects $pin] ref_name]]
    if {$cell eq ""} { return "" }
    set cell [lindex $cell 0]
    if {![info exists ::active_edges([get_name $cell])]} {
        set edge ""
        foreach set [$cell timing_arc_sets] {
            if {[$set role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set edge [[lindex [$set timing_arcs] 0] from_edge_name]
                break
            }
        }
        set ::active_edges([get_name $cell]) $edge
    }
    return $::active_edges([get_name $cell])
}

if {[info exists flat_load_only]} { return }

set summary [open $out/summary.txt w]
proc emit {key args} { puts $::summary [join [concat $key $args] \t] }
emit mode $mode
emit corner $corner
emit tiles {*}$tiles

# Annotation. Clock-tree dummy loads drive no net, and a driver whose net has
# no load needs no parasitics, so neither is counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
set loadless 0
set reported {unannotated 0 partial 0}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set reported unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set reported partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        # A driver is a leaf pin or, for an input, a top-level port
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [$pin net]
        } elseif {[set port [get_ports -quiet $name]] ne ""} {
            set net [get_nets -quiet $name]
            if {$net eq ""} { set net NULL }
        } else {
            flat_fail "the annotation report names $name, which is no pin or port"
        }
        if {$net eq "NULL"} {
            incr loadless
        } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            incr loadless
        } else {
            lappend unannotated $name
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
    } elseif {[string trim $line] ne ""} {
        flat_fail "unparsed line in the annotation report: $line"
    }
}
if {[dict get $reported unannotated] != [llength $unannotated] + $loadless || [dict get $reported partial] != [llength $partial]} {
    flat_fail "the annotation report lists fewer drivers than it counts"
}
emit unannotated_nets [llength $unannotated] {*}[lrange $unannotated 0 9]
emit partial_nets [llength $partial] {*}[lrange $partial 0 9]
emit loadless_drivers $loadless

# Registers that no clock edge reaches, which would go untimed
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
    set edge [active_edge $pin]
    set arrival [expr {$edge eq "" ? "" : [get_property $pin arrival_max_$edge]}]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} { lappend unclocked [get_full_name $pin] }
}
emit registers [llength $registers]
emit unclocked_registers [llength $unclocked] {*}[lrange $unclocked 0 9]

# Slack, in ps
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
foreach {check side} {setup max hold min} {
    emit ${check}_wns [ps [sta::worst_slack_cmd $side]]
    emit ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
    emit ${check}_violations [sta::endpoint_violation_count $side]
}
elapsed "slack found"

# Max slew over the flat design. A tile's Liberty view hides the slew at the
# first cell behind each of its input ports, so only this run sees it.
proc slew_report {options} {
    sta::redirect_string_begin
    report_check_types -max_slew -no_line_splits -digits 1 {*}$options
    set rows {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+-?[\d.]+ \((VIOLATED|MET)\)$} $line -> pin limit slew]} {
            lappend rows [list $pin $slew $limit]
        } elseif {$line ni {"" "max slew"} && ![regexp {^(Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
            flat_fail "unparsed line in the max-slew report: $line"
        }
    }
    return $rows
}

set violators [slew_report -violators]
set count [sta::max_slew_violation_count]
if {[llength $violators] != $count} { flat_fail "the max-slew report lists [llength $violators] violators, not $count" }
sta::redirect_file_begin $out/max_slew.rpt
report_check_types -max_slew -violators -no_line_splits -digits 1
sta::redirect_file_end

set worst [slew_report {-max_count 5}]
if {![llength $worst]} { flat_fail "the max-slew report lists no pin" }
emit max_slew_violations $count
foreach row $worst {
    lassign $row pin slew limit
    if {![string match */* $pin]} {
        set where port
    } elseif {$level eq "array" && ![string match u_tile_* $pin]} {
        set where strip
    } else {
        set where tile
    }
    emit max_slew_pin $where $pin $slew $limit
}
elapsed "max slew checked"

# Worst paths by where they start and end: a tile copy, the strip or a port.
# Boundary paths are those whose two ends lie in different places.
proc place {pin} {
    if {[$pin is_top_level_port]} { return port }
    if {$::level eq "tile"} { return tile }
    set name [get_full_name $pin]
    if {[regexp {^(u_tile_r\dc\d)/} $name -> tile]} { return $tile }
    return strip
}
proc kind {from to} {
    if {$from eq $to} { return [expr {$from eq "strip" || $from eq "port" ? $from : "tile"}] }
    foreach end [list $from $to] {
        if {[string match u_tile_* $end]} { set end tile }
        lappend ends $end
    }
    return [join $ends >]
}

set report $out/paths.rpt
sta::redirect_file_begin $report
puts "Flat timing of $design, mode $mode, corner $corner"
sta::redirect_file_end
foreach {check side} {setup max hold min} {
    set worst {}
    set failing {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set path [$end path]
        set from [place [[$path start_path] pin]]
        set to [place [$end pin]]
        set kind [kind $from $to]
        set slack [$end slack]
        if {$slack < 0} { dict incr failing $kind }
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
        }
    }
    foreach kind [lsort [dict keys $worst]] {
        lassign [dict get $worst $kind] slack from to
        set count [expr {[dict exists $failing $kind] ? [dict get $failing $kind] : 0}]
        emit worst_$check $kind [ps $slack] $count $from $to
    }
    elapsed "$check paths sorted"

    sta::redirect_file_append_begin $report
    puts "\n==== $check: worst paths\n"
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    if {$level eq "array"} {
        puts "\n==== $check: worst path through a tile's ports\n"
        report_checks -path_delay $side -through [get_pins u_tile_*/*] -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    }
    sta::redirect_file_end
}

emit end
close $summary
elapsed "paths reported"
