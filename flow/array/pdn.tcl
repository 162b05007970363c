# Array power grid: cell rails up to M6 in the strip and channels, M7 over
# everything, M8 and M9 under the bumps. The tiles join at their M6 pins.

source $::env(ARRAY_OUTLINE_TCL)
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top strap sets come from the outline, so the bump feeds land on them. On
# M8 and M9 each strap has a twin of its own net a quarter pitch on, which
# doubles both layers' conductance (VSS drop at the strip's west end 2.40%
# with single straps, 1.41% with the grid ECO's twins; runs: array_eco_grid).
# pdngen keeps only the first add_pdn_stripe of a layer in a grid, so the
# twins come from one set whose nets repeat.
proc top_straps {layer origin nets} {
    upvar array_straps straps
    set rule [dict get $straps $layer]
    set width [dict get $rule width]
    set pitch [dict get $rule pitch]
    set start [expr {[dict get $rule vdd] - $width / 2 - $origin}]
    set offset [expr {$start - floor($start / $pitch) * $pitch}]
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch \
        -spacing [expr {$pitch / [llength $nets] - $width}] -offset $offset -nets $nets
}

# Core grid. Its M9 straps are the block's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
top_straps M7 $core_x0 {VDD VSS}
top_straps M8 $core_y0 {VDD VDD VSS VSS}
top_straps M9 $core_x0 {VDD VDD VSS VSS}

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
