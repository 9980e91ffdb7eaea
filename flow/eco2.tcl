# Repair round of the closing ECO on the extracted routed database, rerouted incrementally

source flow/backend.tcl
source flow/names.tcl
set source_stage $::env(ECO_SOURCE)
read_libraries
read_db $build_dir/$source_stage.odb
name_nets_apart
set_stage_rules

# Parasitics
proc read_parasitics {} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::build_dir/$::source_stage.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_constraints
read_parasitics

summary_open eco2_before
summary_line "routed ($source_stage), before the repair round"
timing_summary
summary_close
worst_path_reports $build_dir/reports/eco2_before_paths.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The guides in the database are the router's starting state, so unchanged nets keep them.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Data slew
# The loads over 300 ps at SS on the extracted wire of each net get one repeater, halfway between
# the driver and their centre. repair_design alone does not see these, since it estimates the
# wires that it judges.
set slow_loads [dict create]
set slow_nets [dict create]
foreach pin [get_pins */*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 300.0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend slow_loads [get_full_name $net] $pin
    dict set slow_nets [get_full_name $net] $net
    puts [format "slew: %s at %.1f ps" [get_full_name $pin] $slew]
}

set repeater_index 0
dict for {name pins} $slow_loads {
    set net [dict get $slow_nets $name]
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] load_x load_y
        set x [expr {$x + $load_x / double([llength $pins])}]
        set y [expr {$y + $load_y / double([llength $pins])}]
    }
    set location [list [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $net -load_pins $pins -location $location \
        -buffer_name eco2_repeater_buffer_$repeater_index -net_name eco2_repeater_$repeater_index
    puts "slew: [llength $pins] loads of $name behind eco2_repeater_buffer_$repeater_index"
    incr repeater_index
}

# Setup, then hold
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_hold -hold_margin 10 -max_buffer_percent 1 -verbose

# Legalization
# Unchanged cells are locked, so that only new and resized cells move. Those keep one site free on
# each side: the router keeps the pin access points of a cell whose wires stay, and a new cell
# abutting a scan register left its SI pin with none (DRT-1231).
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
# Every net on a new, resized or moved cell loses its wires. So do the nets of the cells beside
# every cell on such a net, clock nets apart, since the router keeps the access points of pins
# whose wires stay and a rerouted pin next to them can then have none (DRT-1231, seen on the scan
# inputs of registers whose SI net had a new hold buffer). After that error a second detailed
# route in the same session stood at the first one's violations, so there is no retry.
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

# Pins that an earlier attempt of this round left without an access point (DRT-1231) lose the
# wires of their cells' nets too, clock apart. In one build the router lost the access point of
# an untouched register pin, and neither a wider neighbour rule nor a retry in the session helped.
set access_file $build_dir/reports/eco2_access.txt
set access_cells 0
if {[file exists $access_file]} {
    set file [open $access_file]
    foreach name [split [read $file] \n] {
        if {$name eq ""} continue
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            error "$access_file: no pin $name"
        }
        foreach net [destroy_wires [$iterm getInst] 1] {
            dict set rerouted [$net getName] $net
        }
        incr access_cells
    }
    close $file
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

# Nets in a violation that the detailed route before left are routed again too.
set drc_nets 0
set drc_report $build_dir/reports/${source_stage}_drc.rpt
if {![file exists $drc_report]} {
    error "$drc_report is missing"
}
set report [open $drc_report]
foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted $name]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted $name $net
        incr drc_nets
    }
}
close $report

global_route -end_incremental
global_connect

# Detailed route
tee -variable route_log [list detailed_route \
    -output_drc $build_dir/reports/eco2_drc.rpt \
    -verbose 1]

set antenna_nets [check_antennas -report_file $build_dir/reports/eco2_antennas.rpt]
set violations unknown
foreach line [split $route_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}

summary_open eco2
summary_line "repair round: $added cells added, $changed resized or moved, $repeater_index slew repeaters"
summary_line "nets rerouted: [dict size $rerouted] ($drc_nets of them from the route's violations, those of $access_cells cells for lost access points), and those of $neighbours cells beside them"
summary_line "detailed route: $violations violations after the last iteration"
summary_line "antenna nets: $antenna_nets"
summary_line "routed: [expr {[design_is_routed] ? "yes" : "no"}]"
summary_close
if {$violations ne "0" || $antenna_nets} {
    error "repair round left $violations violations and $antenna_nets antenna nets"
}

save_stage eco2.odb
