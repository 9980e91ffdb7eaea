# Slew round of the closing ECO: data pins over the Liberty limit at SS and clock pins over 60 ps
# at TT on the extracted routed database, rerouted incrementally

source flow/backend.tcl
source flow/names.tcl
read_libraries
read_db $build_dir/eco3.odb
name_nets_apart
set_stage_rules

# Parasitics
# The swap round changed no wire, so the repair round's extraction holds.
proc read_parasitics {} {
    foreach corner {ss ff tt} {
        read_spef -corner $corner $::build_dir/eco2.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_constraints
read_parasitics

summary_open eco4_before
summary_line "after the swap round"
timing_summary
summary_close

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {location} {
    list [expr {[lindex $location 0] / double($::dbu)}] [expr {[lindex $location 1] / double($::dbu)}]
}

# Data slew
# Sign-off holds every data pin to the Liberty limit (320 ps) at every corner, and SS is the worst.
# A gate with an output over 305 ps is too weak for its load: it takes the same function at twice
# the drive or more, where the kit has one. Registers keep their size. On every such net the loads
# more than 40 um from the driver are split into groups at most 40 um wide. A group of several
# loads gets a buffer at its centre, and a buffer more than 80 um from the driver gets a repeater
# halfway. A single far load gets the repeater alone.
set slew_limit 305.0
set slow_outputs {}
set slow_nets [dict create]
foreach pin [get_pins */*] {
    if {[get_property $pin is_register_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $slew_limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    puts [format "slew: %s at %.1f ps" [get_full_name $pin] $slew]
    set master_name [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
    if {[get_property $pin direction] eq "output" && ![regexp {^(SDF|DFF|ICG)} $master_name]} {
        lappend slow_outputs [get_cells -of_objects $pin]
    }
    dict set slow_nets [get_full_name $net] $net
}

set resized 0
foreach cell [lsort -unique $slow_outputs] {
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> function drive suffix vt]} {
        puts "slew: no larger size of $master_name"
        continue
    }
    set larger NULL
    for {set size [expr {2 * $drive}]} {$size <= 16} {incr size} {
        foreach candidate [list ${function}x${size}_ASAP7_75t_$vt ${function}x${size}f_ASAP7_75t_$vt] {
            if {$larger eq "NULL"} {
                set larger [[ord::get_db] findMaster $candidate]
            }
        }
    }
    if {$larger eq "NULL"} {
        puts "slew: no larger size of $master_name"
        continue
    }
    puts "slew: [$inst getName] from $master_name to [$larger getName]"
    $inst swapMaster $larger
    incr resized
}

set buffer_index 0
# The tool may append a number to the names that it is given, so the new buffer is found as the
# loads' new driver.
proc new_buffer {net pins location master} {
    insert_buffer -buffer_cell $master -net $net -load_pins $pins -location [microns $location] \
        -buffer_name eco4_slew_buffer_$::buffer_index -net_name eco4_slew_$::buffer_index
    incr ::buffer_index
    set driver [[sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] getFirstOutput]
    return [[$driver getInst] getName]
}

dict for {name net} $slow_nets {
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set far {}
    foreach pin [get_pins -of_objects $net -filter direction==input] {
        set location [pin_location $pin]
        if {[distance $origin $location] > 40 * $dbu} {
            lappend far [list [lindex $location 0] [lindex $location 1] $pin]
        }
    }
    set groups {}
    set group {}
    foreach load [lsort -integer -index 0 $far] {
        if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > 40 * $dbu} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    if {[llength $group]} {
        lappend groups $group
    }
    foreach group $groups {
        set x 0
        set y 0
        set pins {}
        foreach load $group {
            incr x [lindex $load 0]
            incr y [lindex $load 1]
            lappend pins [lindex $load 2]
        }
        set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set halfway [list [expr {([lindex $origin 0] + [lindex $centre 0]) / 2}] \
            [expr {([lindex $origin 1] + [lindex $centre 1]) / 2}]]
        if {[llength $pins] == 1} {
            new_buffer $net $pins $halfway BUFx6f_ASAP7_75t_R
            puts "slew: [get_full_name $pins] of $name behind a repeater halfway"
            continue
        }
        set buffer [new_buffer $net $pins $centre BUFx4f_ASAP7_75t_R]
        puts "slew: [llength $pins] loads of $name behind $buffer"
        if {[distance $origin $centre] > 80 * $dbu} {
            new_buffer $net [get_pins -of_objects [get_cells $buffer] -filter direction==input] $halfway BUFx6f_ASAP7_75t_R
            puts "slew: $buffer behind a repeater halfway"
        }
    }
}

# Clock slew
# Sign-off holds clock pins to 60 ps at TT. With three corners loaded a pin's slew is the worst of
# them, which is SS's, and on the leaf that failed at TT (61.2 ps) SS read 65.6 ps. The driver of
# a clock pin over 63 ps at SS takes the next buffer size.
set clock_limit 63.0
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set slow_drivers [dict create]
foreach pin [get_pins */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $clock_limit} continue
    set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
    puts [format "clock slew: %s at %.1f ps, driven by %s" [get_full_name $pin] $slew [[$driver getInst] getName]]
    dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
}
dict for {name inst} $slow_drivers {
    set master_name [[$inst getMaster] getName]
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> cell vt
    set next [lindex $buffer_sizes [expr {[lsearch -exact $buffer_sizes $cell] + 1}]]
    if {[lsearch -exact $buffer_sizes $cell] < 0 || $next eq ""} {
        error "clock slew: no larger buffer for $name ($master_name)"
    }
    puts "clock slew: $name from $master_name to ${next}_ASAP7_75t_$vt"
    $inst swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_$vt]
    incr resized
}

# Setup and hold, in case the new buffers moved a path under its margin
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_hold -hold_margin 5 -max_buffer_percent 1 -verbose

# Legalization
# As in the repair round, unchanged cells are locked and new or resized cells keep a site free on
# each side.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept [expr {[dict exists $cells_before $name] && \
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]}]
    if {$kept && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {!$kept} {
        dpl::set_padding_inst $inst 1 1
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Rerouting
# As in the repair round: every net on a new, resized or moved cell, and the nets of the cells
# beside them, clock nets apart.
proc destroy_wires {inst {keep_clock 0}} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {$keep_clock && [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend nets $net
    }
    return $nets
}

set added 0
set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne $now} {
        incr changed
    } else {
        continue
    }
    foreach net [destroy_wires $inst] {
        dict set rerouted [$net getName] $net
    }
}

set spans [dict create]
dict for {name net} $rerouted {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        dict lappend spans [$box yMin] [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box xMax] + 2 * $dbu}]]
    }
}
set neighbours 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $spans [$box yMin]]} continue
    foreach span [dict get $spans [$box yMin]] {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
            destroy_wires $inst 1
            incr neighbours
            break
        }
    }
}

global_route -end_incremental
global_connect

tee -variable route_log [list detailed_route \
    -output_drc $build_dir/reports/eco4_drc.rpt \
    -verbose 1]

set antenna_nets [check_antennas -report_file $build_dir/reports/eco4_antennas.rpt]
set violations unknown
foreach line [split $route_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}

summary_open eco4
summary_line "slew round: $added cells added, $changed resized or moved ($resized resized for slew, $buffer_index slew buffers)"
summary_line "nets rerouted: [dict size $rerouted], and those of $neighbours cells beside them"
summary_line "detailed route: $violations violations after the last iteration"
summary_line "antenna nets: $antenna_nets"
summary_line "routed: [expr {[design_is_routed] ? "yes" : "no"}]"
summary_close
if {$violations ne "0" || $antenna_nets} {
    error "slew round left $violations violations and $antenna_nets antenna nets"
}

save_stage eco4.odb
