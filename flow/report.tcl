# Placement reports: setup at the slow corner, hold at the fast corner, area and floorplan figures

source flow/load.tcl
load_stage stitch.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 925.9}]
file mkdir $build_dir/reports
set report [open $build_dir/reports/place_$period.txt w]

proc line {args} {
    puts $::report [join $args]
    puts [join $args]
}

# Worst and total negative slack over the failing endpoints of one scene
proc slack_summary {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
    set worst 0.0
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    set all [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set least [expr {[llength $all] ? [get_property [lindex $all 0] slack] : "none"}]
    return [list $least $worst $total [llength $paths]]
}

proc worst_paths {delay scene count} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        line [format "  %8.1f  %-60s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Setup at the slow corner
lassign [slack_summary max ss] least worst total count
line "core_clk period $period ps"
line [format "setup ss: worst slack %.1f ps, wns %.1f ps, tns %.1f ps, %d failing endpoints" $least $worst $total $count]
line "ten worst setup paths at ss (slack, start, end)"
worst_paths max ss 10

# Hold at the fast corner, with ideal clocks
lassign [slack_summary min ff] least worst total count
line [format "hold ff: worst slack %.1f ps, wns %.1f ps, tns %.1f ps, %d failing endpoints" $least $worst $total $count]
line "ten worst hold paths at ff (slack, start, end)"
worst_paths min ff 10

# Area
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
line [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_width $core_height]
line [format "cells %d (%d taps apart), cell area %.1f um2, macro area %.1f um2" $cells $taps $cell_area $macro_area]
line [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
line [format "slvt share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]

# Channels
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [list [[$inst getBBox] xMin] $inst]
    }
}
set memories [lsort -integer -index 0 $memories]
for {set i 0} {$i < [llength $memories] - 1} {incr i} {
    set left [lindex $memories $i 1]
    set right [lindex $memories [expr {$i + 1}] 1]
    if {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"} {
        line [format "channel %.3f um between %s and %s" \
            [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / double($dbu)}] \
            [$left getName] [$right getName]]
    }
}

# Global route, for the congestion at the channel mouths (once, at the A0 period).
# The router writes its congestion report only where it overflows.
if {![info exists ::env(CORE_PERIOD)]} {
    set congestion $build_dir/reports/congestion.rpt
    file delete $congestion
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion -verbose -congestion_report_file $congestion
    if {[file exists $congestion] && [file size $congestion]} {
        line "global route: overflow, see $congestion"
    } else {
        line "global route: no overflow"
    }
}

close $report
