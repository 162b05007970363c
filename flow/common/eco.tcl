# Timing ECO on a routed database (ORFS 'make run' with ECO_SOURCE), written
# as RESULTS_DIR/5_route.odb and .sdc for the stock final stage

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

# Parasitics: sign-off's extraction for each corner when given, else the
# router's estimate
global_route -start_incremental
if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    estimate_parasitics -global_routing
}
eco_timing before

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

# Repair. Buffers stay in and gates are not cloned, which keeps the patch to
# new buffers and resized cells.
set margin_args [list -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)]
repair_timing -setup {*}$margin_args -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold {*}$margin_args -skip_buffer_removal -skip_gate_cloning -verbose

# Legalise the new and resized cells only
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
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
set patched [dict create]
foreach net $changed {
    foreach iterm [$net getITerms] { dict set patched [[$iterm getInst] getName] 1 }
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
puts "eco nets changed [llength $changed] wires removed [eco_unroute [concat $changed [lsort -unique $neighbours]]]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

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

# Violations that the route leaves (its own or the source database's) do not
# stop the stage, as in the flow's route stage: sign-off's routing and drc
# checks judge the result, and the count is in the log
if {$violations > 0} {
    puts "eco route left $violations DRC violations ($drc_report)"
}
