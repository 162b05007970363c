# Threshold-voltage ECO on a finished layout (ORFS 'make run' with ECO_SOURCE
# and ECO_SPEF_DIR), written as RESULTS_DIR/6_1_fill.odb for the stock final
# report and GDS steps of the flow variant.
#
# Only the cells' Vt flavour changes (R, L and SL of one cell). The kit's three
# flavours of a cell have the same size, pins and shapes and differ only in
# the implant layer, so the routing stays valid and nothing is rerouted. A
# setup miss takes a faster flavour on its path, a hold miss a slower one
# where the cell's setup slack allows it. Registers, clock gates and
# clock-tree cells are left alone.
#
# The database is checked before it is written: every instance keeps its
# place, size and connections, and every change is a Vt flavour of the same
# cell; anything else stops the stage. VT_ECO_BREAK=1 makes one deliberate
# size change to show that this check fails.
#
# Not usable yet: on the array, undoing a trial swap inside the full search
# changed the session's worst slack (from -32.3 to -1,604.7 ps), and the
# check after each undo stops the stage (runs: array_signoff_channels).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Sign-off's extraction for each corner (the wires do not change)
set spef_names {slow SS fast FF typical TT}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get $spef_names $corner].spef
}

set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
# A hold swap must leave this much setup slack through the cell
set guard [expr {$::env(VT_ECO_SETUP_GUARD) * 1e-12}]

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc vt_report {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts [format "vt_eco %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
            $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

# Snapshot of every instance: master, place, orientation and connections
proc snapshot {block} {
    set shot [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        set master [$inst getMaster]
        dict set shot [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
            [$master getWidth] [$master getHeight] [lsort $nets]]
    }
    return $shot
}
set before [snapshot $block]

# Vt flavours: R < L < SL in speed
proc flavour {master} {
    if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return [list $base $vt] }
    return {}
}
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
proc allowed {name} {
    foreach pattern $::dont_use { if {[string match $pattern $name]} { return 0 } }
    return [expr {[llength [get_lib_cells -quiet */$name]] > 0}]
}
# The next flavour faster (dir 1) or slower (dir -1), or ""
proc next_master {master dir} {
    set f [flavour $master]
    if {$f eq ""} { return "" }
    lassign $f base vt
    set order {R L SL}
    set i [expr {[lsearch $order $vt] + $dir}]
    if {$i < 0 || $i > 2} { return "" }
    set name ${base}_ASAP7_75t_[lindex $order $i]
    return [expr {[allowed $name] ? $name : ""}]
}

# Cells that may change: standard cells off the clock network
proc swappable {inst} {
    set db [sta::sta_to_db_inst $inst]
    set master [$db getMaster]
    if {[$master isBlock] || [flavour [$master getName]] eq ""} { return 0 }
    if {[string match ICG* [$master getName]]} { return 0 }
    # Nor any cell with a pin on a clock net (registers too): a trial swap of
    # a register and its undoing left the session's timing broken (worst
    # slack from -32.3 to -1160.6 ps on the first array that was tried)
    foreach iterm [$db getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

set changes [dict create]
proc swap {inst master} {
    set db [sta::sta_to_db_inst $inst]
    set name [$db getName]
    if {![dict exists $::changes $name]} { dict set ::changes $name [[$db getMaster] getName] }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
}
proc master_of {inst} { [[sta::sta_to_db_inst $inst] getMaster] getName }

proc out_pins {inst} { get_pins -of_objects $inst -filter "direction == output" }
proc pin_slack {pins minmax} {
    set worst 1.0
    foreach pin $pins {
        set s [get_property $pin slack_$minmax]
        if {$s ne "" && $s ne "INF" && $s < $worst} { set worst $s }
    }
    return $worst
}

# The instances along the data path of a path end, launch register included
proc path_insts {path_end} {
    set insts {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {[lsearch -exact $insts $inst] < 0 && [swappable $inst]} { lappend insts $inst }
    }
    return $insts
}

proc worst_path {pin minmax} {
    return [lindex [find_timing_paths -to $pin -path_delay $minmax -group_path_count 1 -endpoint_path_count 1] 0]
}

# One greedy step on one end point: try each cell of its worst path in the
# given direction, keep the swap that gains most at the end point and keeps
# the other check's margin through the cell, and undo the rest.
proc step {end_pin minmax dir other_margin} {
    set other [expr {$minmax eq "max" ? "min" : "max"}]
    set path_end [worst_path $end_pin $minmax]
    if {$path_end eq ""} { return 0 }
    set start [$path_end slack]
    set best_gain 0.0
    set best {}
    foreach inst [path_insts $path_end] {
        set old [master_of $inst]
        set new [next_master $old $dir]
        if {$new eq ""} continue
        set pins [out_pins $inst]
        set other_before [pin_slack $pins $other]
        replace_cell $inst [lindex [get_lib_cells */$new] 0]
        set gain [expr {[get_property $end_pin slack_$minmax] - $start}]
        set other_after [pin_slack $pins $other]
        replace_cell $inst [lindex [get_lib_cells */$old] 0]
        # Undoing a trial must give back the session's timing exactly
        set now [sta::worst_slack_scene [sta::find_scene slow] $minmax]
        if {abs($now - $::reference($minmax)) > 0.05e-12} {
            error "vt_eco: undoing a trial swap of [get_full_name $inst] ($old, $new) changed the worst slack from [ps $::reference($minmax)] to [ps $now] ps"
        }
        if {$other_after < $other_margin && $other_after < $other_before} continue
        if {$gain > $best_gain} { set best_gain $gain; set best [list $inst $new] }
    }
    if {$best eq "" || $best_gain < 0.2e-12} { return 0 }
    swap {*}$best
    set_reference
    return 1
}

proc set_reference {} {
    foreach minmax {min max} {
        set ::reference($minmax) [sta::worst_slack_scene [sta::find_scene slow] $minmax]
    }
}

proc failing_ends {minmax margin} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $minmax -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        lappend ends [$path_end pin]
    }
    return $ends
}

proc fix {minmax dir margin other_margin label} {
    set swaps 0
    set ends [failing_ends $minmax $margin]
    puts "vt_eco $label: [llength $ends] end points below [ps $margin] ps"
    # End points are register, port or tile pins, which no swap replaces
    foreach end_pin $ends {
        for {set i 0} {$i < 12} {incr i} {
            if {[get_property $end_pin slack_$minmax] >= $margin} break
            if {![step $end_pin $minmax $dir $other_margin]} break
            incr swaps
        }
    }
    set left [llength [failing_ends $minmax $margin]]
    puts "vt_eco $label: $swaps swaps, $left end points still below [ps $margin] ps"
    return $swaps
}

vt_report before
set_reference
for {set round 1} {$round <= 3} {incr round} {
    set n [fix max 1 $setup_margin $hold_margin "round $round setup"]
    incr n [fix min -1 $hold_margin $guard "round $round hold"]
    vt_report "round $round"
    if {$n == 0} break
}

if {[info exists ::env(VT_ECO_BREAK)] && $::env(VT_ECO_BREAK) eq "1"} {
    # Deliberate bad input for the check below: one buffer a size up
    foreach inst [get_cells -hierarchical *] {
        set m [master_of $inst]
        if {[regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} $m -> vt] && [swappable $inst]} {
            replace_cell $inst [lindex [get_lib_cells */BUFx3_ASAP7_75t_$vt] 0]
            puts "vt_eco VT_ECO_BREAK: [get_full_name $inst] $m -> BUFx3_ASAP7_75t_$vt"
            break
        }
    }
}

# The check: same place, size and connections everywhere, and only Vt
# flavours of the same cell
set after [snapshot $block]
set bad 0
set swapped 0
set by_flavour [dict create]
if {[dict size $before] != [dict size $after]} {
    puts "vt_eco check: instance count changed ([dict size $before] to [dict size $after])"
    incr bad
}
dict for {name old} $before {
    if {![dict exists $after $name]} { puts "vt_eco check: $name removed"; incr bad; continue }
    set new [dict get $after $name]
    if {[lrange $old 1 end] ne [lrange $new 1 end]} {
        puts "vt_eco check: $name moved, resized or reconnected ($old / $new)"
        incr bad
        continue
    }
    set m0 [lindex $old 0]
    set m1 [lindex $new 0]
    if {$m0 eq $m1} continue
    set f0 [flavour $m0]
    set f1 [flavour $m1]
    if {$f0 eq "" || $f1 eq "" || [lindex $f0 0] ne [lindex $f1 0]} {
        puts "vt_eco check: $name changed cell $m0 to $m1"
        incr bad
        continue
    }
    incr swapped
    dict incr by_flavour "[lindex $f0 1]->[lindex $f1 1]"
}
puts "vt_eco check: $swapped cells changed flavour ($by_flavour), $bad errors"
if {$bad > 0} {
    error "vt_eco: the layout changed beyond Vt flavours ($bad errors)"
}

vt_report after
set listing [open $::env(REPORTS_DIR)/vt_eco_changes.txt w]
puts $listing "# Cells whose Vt flavour the Vt ECO changed: instance, old cell, new cell"
dict for {name old} $changes {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $old} { puts $listing "$name $old $now" }
}
close $listing

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "vt_eco written: $::env(RESULTS_DIR)/6_1_fill.odb"
