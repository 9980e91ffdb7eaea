# Loading and summaries of the stages after the clock tree

source flow/load.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7, so its
# wires are estimated as M5 (19 ohm/um).
proc set_clock_wire_rc {} {
    set_wire_rc -clock -layer M5
}

proc set_stage_rules {} {
    source $::platform_dir/setRC.tcl
    set_clock_wire_rc
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
}

# Hold repair
# The platform's pattern for weak gates (*xp*) also takes the kit's delay cells HB1xp67 to
# HB4xp67, so they are let in for hold repair alone. One HB4xp67 gives about 34 ps at FF, where a
# BUFx2 gives 13.
proc repair_hold {args} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold {*}$args
    set_dont_use $delay_cells
}

# The port budgets count from the mean clock arrival at the registers, so the constraints are read
# with the tree marked as built and only once parasitics are there to time it.
proc load_clocked_stage {odb} {
    read_libraries
    read_db $::build_dir/$odb
    set_stage_rules
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement
}

# Summary lines
proc summary_open {name} {
    file mkdir $::build_dir/reports
    set ::summary [open $::build_dir/reports/$name.txt w]
}

proc summary_line {args} {
    puts $::summary [join $args]
    puts [join $args]
}

proc summary_close {} {
    close $::summary
}

# Least slack, and WNS, TNS and count over the failing endpoints, of one corner
proc slack_figures {delay corner} {
    set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
    set worst 0.0
    set total 0.0
    foreach path $failing {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    set first [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    set least [expr {[llength $first] ? [get_property [lindex $first 0] slack] : "nan"}]
    return [list $least $worst $total [llength $failing]]
}

proc timing_summary {} {
    foreach {label delay corner} {setup max ss hold min ff setup max ff hold min ss} {
        lassign [slack_figures $delay $corner] least worst total count
        summary_line [format "%s %s: worst slack %.1f ps, wns %.1f ps, tns %.1f ps, %d failing endpoints" \
            $label $corner $least $worst $total $count]
    }
}

# The tool's own report of the worst path of each check at each corner
proc worst_path_reports {file} {
    file delete $file
    foreach {delay corner} {max ss min ff max ff min ss} {
        report_checks -path_delay $delay -scenes $corner -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $file
    }
}

# Cells apart from taps and fill, SLVT share, and utilization of cells, taps and macros over the core
proc area_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set hold_cells 0
    set slvt 0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} $name]} continue
        if {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {^(eco_)?hold} [$inst getName]]} {
            incr hold_cells
        }
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    summary_line [format "die %.3f x %.3f um, core %.3f x %.3f um" \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    summary_line [format "cells %d (taps and fill apart), cell area %.1f um2, macro area %.1f um2" \
        $cells $cell_area $macro_area]
    summary_line [format "utilization %.1f%%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    summary_line [format "slvt share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
    summary_line "hold cells $hold_cells (hold repair and hold delay buffers)"
}
