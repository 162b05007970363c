# Core-clock arrival at every register of the flat cgra_array (or of the tile
# alone), one corner
#
# Run in OpenSTA by scripts/flat_sta.py with the functional SDC. The design is
# loaded and constrained by flat_timing.tcl; the figures go to FLAT_OUT/summary.txt.

set flat_check "CLOCK SKEW"
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set clock [get_clocks -quiet clk]
if {$clock eq ""} { flat_fail "the SDC defines no clock clk" }

# Each register's latency is the mean of its early and late arrival, so that
# the derates, which widen every arrival alike, do not count as skew. A
# register is grouped by its tile copy, or by the strip unit that holds it.
proc group {name} {
    set instance [file dirname $name]
    if {$::level eq "tile"} { return [expr {[regexp {^([^/]+)/} $instance -> unit] ? $unit : "top"}] }
    if {[regexp {^(u_tile_r\dc\d)/} $instance -> tile]} { return $tile }
    if {[regexp {^([^/]+)/} $instance -> unit]} { return "strip $unit" }
    return "strip"
}

set latencies {}
set missing {}
set other {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
        lappend other $name
        continue
    }
    set edge [active_edge $pin]
    if {$edge eq ""} {
        lappend missing $name
        continue
    }
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
        lappend missing $name
        continue
    }
    set edge_time [expr {[$clock time $edge] * 1e12}]
    dict set latencies $name [list [expr {($early + $late) / 2 - $edge_time}] [expr {$late - $edge_time}]]
}

set summary [open $out/summary.txt w]
proc emit {key args} { puts $::summary [join [concat $key $args] \t] }
emit corner $corner
emit registers [dict size $latencies]
emit not_on_clk [llength $other] {*}[lrange $other 0 9]
emit no_arrival [llength $missing] {*}[lrange $missing 0 9]

# Extremes over every register, and each group's own range
set low ""
set high ""
set late_low ""
set late_high ""
set groups {}
dict for {name times} $latencies {
    lassign $times mean late
    if {$low eq "" || $mean < [lindex $low 0]} { set low [list $mean $name] }
    if {$high eq "" || $mean > [lindex $high 0]} { set high [list $mean $name] }
    if {$late_low eq "" || $late < $late_low} { set late_low $late }
    if {$late_high eq "" || $late > $late_high} { set late_high $late }
    set group [group $name]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $mean $mean 0.0]
    }
    lassign [dict get $groups $group] count minimum maximum sum
    dict set groups $group [list [incr count] [expr {min($minimum, $mean)}] [expr {max($maximum, $mean)}] [expr {$sum + $mean}]]
}
if {$low eq ""} { flat_fail "no register has a clk arrival" }

proc ps {value} { format %.1f $value }
emit min [ps [lindex $low 0]] [group [lindex $low 1]] [lindex $low 1]
emit max [ps [lindex $high 0]] [group [lindex $high 1]] [lindex $high 1]
emit skew [ps [expr {[lindex $high 0] - [lindex $low 0]}]]
emit late_skew [ps [expr {$late_high - $late_low}]]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count minimum maximum sum
    emit group $group $count [ps $minimum] [ps $maximum] [ps [expr {$sum / $count}]]
}
emit end
close $summary
elapsed "arrivals measured"
