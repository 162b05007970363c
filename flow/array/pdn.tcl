# Array power grid: cell rails up to M6 in the strip and channels, M7 over
# everything, M8 and M9 under the bumps. The tiles join at their M6 pins.
# A second add_pdn_stripe set on M8 and M9, a quarter pitch on, for the twin
# straps that the grid ECO (flow/array/grid_eco.tcl) adds on a routed
# layout, came out of pdngen with no shape and no message, so the grid has
# single straps.

source $::env(ARRAY_OUTLINE_TCL)
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top strap sets come from the outline, so the bump feeds land on them
proc top_straps {layer origin} {
    upvar array_straps straps
    set rule [dict get $straps $layer]
    set width [dict get $rule width]
    set pitch [dict get $rule pitch]
    set start [expr {[dict get $rule vdd] - $width / 2 - $origin}]
    set offset [expr {$start - floor($start / $pitch) * $pitch}]
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch \
        -spacing [expr {$pitch / 2 - $width}] -offset $offset -starts_with POWER
}

# Core grid. Its M9 straps are the block's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
top_straps M7 $core_x0
top_straps M8 $core_y0
top_straps M9 $core_x0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the cut spacing rules of the kit
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 pins take the M7 straps that cross them
define_pdn_grid -macro -cells cgra_tile -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)" \
    -voltage_domains CORE -name tiles
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
