# ECO on a routed database (ORFS 'make run' with ECO_SOURCE), written as
# RESULTS_DIR/5_route.odb and .sdc for the stock final stage. In order:
#   clock pads     ECO_CLOCK_PADS buffers of ECO_CLOCK_PAD_CELL before the
#                  pin ECO_CLOCK_PAD_PIN, which delays every register behind it
#   slim vias      supply vias of the grid that match the pattern of
#                  ECO_GRID_SLIM_VIAS and are narrower than its size in um
#                  (flow/common/grid_vias.tcl)
#   gate loads     a clock gate's only load (the first buffer of its tree)
#                  that lies over ECO_GATE_LOAD_UM from the gate moves beside
#                  it, so that the tree's buffer drives the long wire rather
#                  than the gate
#   repeaters      on routes whose loads' slew is above ECO_SLEW_REPEATERS
#                  times ECO_SLEW_LIMIT (flow/common/slew_repeaters.tcl)
#   slew reroute   the nets whose loads' slew is above ECO_REROUTE_SLEW times
#                  ECO_SLEW_LIMIT lose their wires and are routed again, with
#                  the global router's capacity cut by ECO_GRT_REGIONS and
#                  its range reaching ECO_GRT_SHELF_LAYER at no capacity
#   slew repair    repair_design when ECO_REPAIR_DESIGN is 1
#   timing repair  setup, then hold, with ECO_SETUP_MARGIN and ECO_HOLD_MARGIN
#   route leftovers  the nets of every violation in ECO_DRC_REPORT lose their
#                  wires, and the cells within ECO_DRC_HALO um of it get a site
#                  of padding on each side and are placed again
# and then the new and resized cells are legalised, the detailed route sees
# the routing blockages of ECO_ROUTE_BLOCKAGES (which go before the database
# is written), every net whose pins
# changed or moved is rerouted by an incremental global and detailed route
# (the router keeps every net that still has its wires in its first passes),
# and the timing is reported on the new extraction.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Constraints of the flow, with scan_en free, so that hold is repaired in
# shift and functional mode alike
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_timing {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts [format "eco %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
            $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

# A layer above the flow's top routing layer in the global router's range,
# with no capacity (ECO_GRT_SHELF_LAYER). The router treats a layer between a
# hardened block's obstructions below and the end of its range above as
# blocked over the block, so with the range ending at M7 no route crossed a
# tile on M7, which the tile's abstract leaves free; with M8 in the range at
# no capacity, two nets routed alone went straight over the tile on M7, with
# guides of 104 and 107 um where they had taken 172 and 174 um up a channel
# on M2 and M3 (make array-grt-shelf-probe). The flow's range is set again
# before the detailed route.
if {[env_var_exists_and_non_empty ECO_GRT_SHELF_LAYER]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_GRT_SHELF_LAYER)
    set_global_routing_layer_adjustment $::env(ECO_GRT_SHELF_LAYER) 1.0
    puts "eco global route range $::env(MIN_ROUTING_LAYER)-$::env(ECO_GRT_SHELF_LAYER), no capacity on $::env(ECO_GRT_SHELF_LAYER)"
}

# The flow's own layer adjustments for the global router, as LAYER FRACTION
# pairs (ECO_GRT_LAYER_ADJUSTMENTS); without them the incremental route
# filled the strip's gcells to capacity
if {[env_var_exists_and_non_empty ECO_GRT_LAYER_ADJUSTMENTS]} {
    foreach {layer_name adjustment} $::env(ECO_GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer_name $adjustment
    }
    puts "eco global route layer adjustments $::env(ECO_GRT_LAYER_ADJUSTMENTS)"
}

# Capacity cuts for the global router, as LAYER X0 Y0 X1 Y1 ADJUSTMENT
# groups (um, and the fraction of the capacity taken away): they hold for the
# nets that this ECO reroutes, since the others keep their wires
if {[env_var_exists_and_non_empty ECO_GRT_REGIONS]} {
    set values $::env(ECO_GRT_REGIONS)
    if {[llength $values] % 6} { utl::error FLW 937 "eco: ECO_GRT_REGIONS wants LAYER X0 Y0 X1 Y1 ADJUSTMENT groups: $values" }
    foreach {layer_name x0 y0 x1 y1 adjustment} $values {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer_name -adjustment $adjustment
        puts "eco global route region $layer_name $x0 $y0 $x1 $y1 capacity cut $adjustment"
    }
}

# Parasitics: sign-off's extraction for each corner when given (CORNER.spef,
# or sign-off's SS, FF and TT names), else the router's estimate. (An
# estimate ahead of the extraction, so that edited nets got estimated wires,
# stopped the first insert_buffer with EST-0104 once the incremental global
# route had started.)
global_route -start_incremental
if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
    set spef_names {slow SS fast FF typical TT}
    foreach corner $::env(CORNERS) {
        set spef $::env(ECO_SPEF_DIR)/$corner.spef
        if {![file exists $spef] && [dict exists $spef_names $corner]} {
            set spef $::env(ECO_SPEF_DIR)/[dict get $spef_names $corner].spef
        }
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -global_routing
}

# Clock arrival at the level's own registers (mean, earliest, latest) and at
# each hardened block's clock pin: the latest arrival (the slow corner's) and
# the earliest (the fast corner's)
proc eco_clock_report {label} {
    set registers {}
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[$inst findITerm clk] ne "NULL"} { lappend blocks [get_pins [string map {\\ {}} [$inst getName]]/clk] }
            continue
        }
        if {![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { lappend registers [get_pins [string map {\\ {}} [$clock getName]]] }
    }
    foreach side {max min} {
        set times [lmap pin $registers { expr {[get_property $pin arrival_${side}_rise] * 1.0} }]
        if {![llength $times]} continue
        set line [format "eco clock %s %s registers %d mean %.1f min %.1f max %.1f" $label $side [llength $times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        foreach pin $blocks { append line [format " %s %.1f" [get_full_name $pin] [get_property $pin arrival_${side}_rise]] }
        puts $line
    }
}

eco_timing before
eco_clock_report before

# Cells and connections before repair
remove_fillers
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
set connections [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set connections [$net getName] [lsort $pins]
}

# Clock pads: buffers in series before one clock pin, placed beside it
set pads [expr {[info exists ::env(ECO_CLOCK_PADS)] && $::env(ECO_CLOCK_PADS) ne "" ? $::env(ECO_CLOCK_PADS) : 0}]
if {$pads > 0} {
    set target [get_full_name [get_pins $::env(ECO_CLOCK_PAD_PIN)]]
    set beside [$block findInst [get_full_name [[get_pins $target] instance]]]
    lassign [$beside getLocation] pad_x pad_y
    set dbu [$block getDbUnitsPerMicron]
    for {set i 1} {$i <= $pads} {incr i} {
        insert_buffer -buffer_cell $::env(ECO_CLOCK_PAD_CELL) -load_pins [get_pins $target] \
            -location [list [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}]] \
            -buffer_name eco_clock_pad$i -net_name eco_clock_pad${i}_net
        set found [get_pins eco_clock_pad${i}*/A]
        if {[llength $found] != 1} { utl::error FLW 931 "eco: no single clock pad eco_clock_pad$i" }
        set target [get_full_name [lindex $found 0]]
    }
    puts "eco clock pads $pads before $::env(ECO_CLOCK_PAD_PIN)"
    eco_timing clock_pads
    eco_clock_report clock_pads
}

# Supply vias thinner than a cut (flow/common/grid_vias.tcl)
if {[env_var_exists_and_non_empty ECO_GRID_SLIM_VIAS]} {
    source [file join [file dirname [file normalize [info script]]] grid_vias.tcl]
    lassign $::env(ECO_GRID_SLIM_VIAS) pattern size
    puts "eco slim grid vias removed [grid_remove_slim_vias $pattern $size]"
}

# Clock gates far from their tree: the gate's only load moves beside the
# gate, to be legalised with the new cells below
set moved_loads [dict create]
if {[env_var_exists_and_non_empty ECO_GATE_LOAD_UM]} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(ECO_GATE_LOAD_UM) * $dbu}]
    foreach inst [$block getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[[$load getMaster] isSequential] || [$load getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] gate_x gate_y
        lassign [$load getLocation] load_x load_y
        if {abs($load_x - $gate_x) + abs($load_y - $gate_y) <= $reach} continue
        $load setLocation $gate_x $gate_y
        dict set moved_loads [$load getName] 1
    }
    puts "eco gate loads moved [dict size $moved_loads] (over $::env(ECO_GATE_LOAD_UM) um from their clock gate)"
}

# Repeaters along the routes of nets whose loads' slew is near the limit
# (flow/common/slew_repeaters.tcl), before repair_design, which reads
# estimated spans
if {[env_var_exists_and_non_empty ECO_SLEW_REPEATERS]} {
    source [file join [file dirname [file normalize [info script]]] slew_repeaters.tcl]
    set repeaters [eco_slew_repeaters $::env(ECO_SLEW_LIMIT) $::env(ECO_SLEW_REPEATERS)]
    puts "eco slew repeaters added $repeaters"
    eco_timing slew_repeaters
}

# Nets to reroute for slew: those with a load pin over the fraction
# ECO_REROUTE_SLEW of ECO_SLEW_LIMIT at any corner, on the source's
# extraction, read before any repair changes the design
set slew_nets {}
if {[env_var_exists_and_non_empty ECO_REROUTE_SLEW]} {
    source [file join [file dirname [file normalize [info script]]] slew_repeaters.tcl]
    set slew_nets [eco_slew_nets $::env(ECO_SLEW_LIMIT) $::env(ECO_REROUTE_SLEW)]
}

# Slew and capacitance repair
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) == 1} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
    eco_timing repair_design
}

# Repair. Buffers stay in and gates are not cloned, which keeps the patch to
# new buffers and resized cells.
proc eco_sta_names {names} { return [lmap name $names { string map {\\ {}} $name }] }
set margin_args [list -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)]
repair_timing -setup {*}$margin_args -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold {*}$margin_args -skip_buffer_removal -skip_gate_cloning -verbose
eco_timing repair_timing

# The route's leftover violations: their nets are rerouted, and the cells
# round them are padded and placed again
set drc_nets {}
set drc_cells [dict create]
if {[env_var_exists_and_non_empty ECO_DRC_REPORT]} {
    set report [open $::env(ECO_DRC_REPORT) r]
    set text [read $report]
    close $report
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {int($::env(ECO_DRC_HALO) * $dbu)}]
    set spots 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [$block findNet $name]
                if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
                if {$net eq "NULL"} { utl::error FLW 932 "eco: no net $name from the route's report" }
                if {[$net getSigType] eq "SIGNAL"} { lappend drc_nets $net }
            }
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            incr spots
            set bx0 [expr {round($x0 * $dbu) - $halo}]
            set by0 [expr {round($y0 * $dbu) - $halo}]
            set bx1 [expr {round($x1 * $dbu) + $halo}]
            set by1 [expr {round($y1 * $dbu) + $halo}]
            foreach inst [$block getInsts] {
                # Core cells only (no tap), and none that drives a clock net
                if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
                set clock_driver 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_driver 1 }
                }
                if {$clock_driver} continue
                set b [$inst getBBox]
                if {[$b xMax] > $bx0 && [$b xMin] < $bx1 && [$b yMax] > $by0 && [$b yMin] < $by1} {
                    dict set drc_cells [$inst getName] 1
                }
            }
        }
    }
    if {![regexp {violation type} $text] && [string trim $text] ne ""} {
        utl::error FLW 933 "eco: no violation read from $::env(ECO_DRC_REPORT)"
    }
    set drc_nets [lsort -unique $drc_nets]
    puts "eco route leftovers: $spots violations, [llength $drc_nets] nets, [dict size $drc_cells] cells padded"
}

# Legalise the new and resized cells, and the padded ones
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $drc_cells $name] && ![dict exists $moved_loads $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[dict size $drc_cells]} {
    set padded [get_cells [eco_sta_names [dict keys $drc_cells]]]
    if {[llength $padded] != [dict size $drc_cells]} {
        utl::error FLW 934 "eco: [llength $padded] of [dict size $drc_cells] cells round the violations found by name"
    }
    set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco cells added $added resized $resized"

# Old wiring off every net whose pins changed or moved
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        lappend pins $name/[[$iterm getMTerm] getName]
        if {![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation]
            || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            set moved 1
        }
    }
    set name [$net getName]
    if {$moved || ![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
        lappend changed $net
    }
}

# The router rips up neighbouring wires on the patched cells and then needs
# their pins' access points, which an untouched net lacks (DRT-1231). Every
# signal net on those cells is therefore rerouted too, clock nets apart.
# Hardened blocks are left out: a tile has 651 pins in its abstract, and with
# them the third round would have rerouted 3,048 nets (388 without them);
# the route's DRT-1231 retry below covers a block's pin.
set patched [dict create]
foreach net $changed {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        dict set patched [[$iterm getInst] getName] 1
    }
}
set neighbours {}
foreach name [dict keys $patched] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend neighbours $net }
    }
}
proc eco_unroute {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
puts "eco nets changed [llength $changed] wires removed [eco_unroute [concat $changed [lsort -unique $neighbours] $drc_nets]]"
# The slew nets lose their wires. The incremental global router reroutes a
# net only when its pins' places on its grid changed, so each such net first
# gives one load pin to a net of its own for one incremental route, and gets
# it back for a second one, which routes it whole again.
set slew_moves {}
foreach name $slew_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 938 "eco: no slew net $name after the repairs" }
    eco_unroute [list $net]
    set load {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set load $iterm ; break } }
    if {$load eq ""} { utl::error FLW 939 "eco: slew net $name has no load pin" }
    set parked [odb::dbNet_create $block eco_slew_parked[llength $slew_moves]]
    $load disconnect
    $load connect $parked
    lappend slew_moves [list $load $net $parked]
}
if {[llength $slew_moves]} {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_parked.rpt
    global_route -start_incremental
    foreach move $slew_moves {
        lassign $move load net parked
        $load disconnect
        $load connect $net
        odb::dbNet_destroy $parked
    }
    puts "eco slew nets rerouted [llength $slew_moves]"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
if {[env_var_exists_and_non_empty ECO_GRT_SHELF_LAYER]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
# No guide may use a layer outside the flow's range
set outside 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set level [[$guide getLayer] getRoutingLevel]
        if {$level > [[[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} { incr outside }
    }
}
if {$outside} { utl::error FLW 940 "eco: $outside route guides above $::env(MAX_ROUTING_LAYER)" }

# Detailed route with the flow's arguments
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
# Routing blockages for this route alone
set blockages {}
if {[env_var_exists_and_non_empty ECO_ROUTE_BLOCKAGES]} {
    set dbu [$block getDbUnitsPerMicron]
    set values $::env(ECO_ROUTE_BLOCKAGES)
    if {[llength $values] % 5} { utl::error FLW 935 "eco: ECO_ROUTE_BLOCKAGES wants LAYER X0 Y0 X1 Y1 groups: $values" }
    foreach {layer_name x0 y0 x1 y1} $values {
        set layer [[$block getTech] findLayer $layer_name]
        if {$layer eq "NULL"} { utl::error FLW 936 "eco: no layer $layer_name" }
        lappend blockages [odb::dbObstruction_create $block $layer \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        puts "eco routing blockage $layer_name $x0 $y0 $x1 $y1"
    }
}
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_log $::env(LOG_DIR)/eco_route.log

# On DRT-1231 the named pins' nets lose their wires too and the route runs
# again
for {set round 1} {1} {incr round} {
    file delete $drc_report
    set failed [catch {tee -file $route_log [list detailed_route -output_drc $drc_report \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 {*}$route_args]} message]
    if {!$failed} break
    set log [open $route_log r]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    set nets {}
    foreach {line pin} $pins {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
        if {$iterm eq "NULL"} { set iterm [$block findITerm $pin] }
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    if {$round >= 3 || ![llength $nets]} {
        error "ECO route failed: $message"
    }
    puts "eco route round $round: rerouting [llength [lsort -unique $nets]] nets after DRT-1231"
    eco_unroute [lsort -unique $nets]
}
if {![design_is_routed]} {
    error "ECO route left unrouted nets"
}
foreach obstruction $blockages { odb::dbObstruction_destroy $obstruction }

# A clean route writes an empty report, or none
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "eco route violations $violations"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Timing on the new wiring, extracted as in the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
eco_timing after
eco_clock_report after

# Violations that the route leaves (its own or the source database's) do not
# stop the stage, as in the flow's route stage: sign-off's routing and drc
# checks judge the result, and the count is in the log
if {$violations > 0} {
    puts "eco route left $violations DRC violations ($drc_report)"
}
