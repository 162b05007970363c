# Rows and taps: the strip, the channels between tile rows, the north margin
# and the side margins

source $::env(ARRAY_OUTLINE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Row pieces beside a tile in the vertical channels are a few um long and
# carry only the wires between tile columns, so we drop them. The pieces in
# the west and east margins (ARRAY_MARGIN_ROWS, 1 keeps them) hold the cells
# that serve a tile's outward edge, such as the input stream's entry lines
# beside the west column's entry pins, which otherwise crowded the strip and
# the channel between tile rows 0 and 1 (runs: array_rate).
set bands {}
set west_edge {}
set east_edge {}
dict for {name origin} $array_sites {
    lassign $origin x y
    lappend bands [list [expr {round(($y - $halo_y) * $dbu)}] [expr {round(($y + $array_tile_h + $halo_y) * $dbu)}]]
    set west [expr {round(($x - $halo_x) * $dbu)}]
    set east [expr {round(($x + $array_tile_w + $halo_x) * $dbu)}]
    if {$west_edge eq "" || $west < $west_edge} { set west_edge $west }
    if {$east_edge eq "" || $east > $east_edge} { set east_edge $east }
}
set keep_margins [expr {[env_var_exists_and_non_empty ARRAY_MARGIN_ROWS] && $::env(ARRAY_MARGIN_ROWS)}]
set dropped 0
set kept 0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    foreach band $bands {
        lassign $band low high
        if {[$bounds yMin] < $high && [$bounds yMax] > $low} {
            if {$keep_margins && ([$bounds xMax] <= $west_edge || [$bounds xMin] >= $east_edge)} {
                incr kept
                break
            }
            odb::dbRow_destroy $row
            incr dropped
            break
        }
    }
}
puts "tapcell: kept $kept row pieces in the side margins"
puts "tapcell: dropped $dropped row pieces beside the tiles"

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y
