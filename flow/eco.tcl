# Timing ECO on the routed database: repair on extracted parasitics, then reroute what changed

source flow/backend.tcl
read_libraries
read_db $build_dir/droute.odb
set_stage_rules

# Parasitics
# As in the routed reports, the constraints pick their reference register from the parasitics, so
# the parasitics are read before and after them.
proc read_parasitics {} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::build_dir/droute.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_constraints
read_parasitics

summary_open eco_before
summary_line "routed, before the ECO"
timing_summary
summary_close

# Each net's pins, with their cells' masters and places
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set block [ord::get_db_block]
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Global route
# The database holds the guides but not the router's own state, which its incremental mode needs,
# so the design is routed globally once more, as in the global route stage. Nets that keep their
# wires are not routed again in detail.
set_global_routing_layer_adjustment M2-M7 0.25
global_route
global_route -start_incremental

# Setup, then hold
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose

# Hold by hand
# repair_timing -hold leaves a few endpoints in every round, so these get delay buffers at the
# pin, where setup allows.
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx4_ASAP7_75t_R
set delay_step 12.0
set delay_index 0
set short [find_timing_paths -path_delay min -scenes ff -slack_max 0 -group_path_count 1000 \
    -endpoint_path_count 1]
foreach path $short {
    set pin [get_property $path endpoint]
    set count [expr {int(ceil((8.0 - [get_property $path slack]) / $delay_step))}]
    if {[get_property $pin slack_max] < 40.0 + 3 * $count * $delay_step} {
        puts "hold by hand: [get_full_name $pin] left, too little setup slack"
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [list [expr {[[$inst getBBox] xMin] / double($dbu)}] \
        [expr {[[$inst getBBox] yMin] / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location $location -buffer_name eco_hold_buffer_$delay_index -net_name eco_hold_$delay_index
        incr delay_index
    }
}

# Legalization
# Cells that the ECO left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Rerouting
# Every net whose pins, cells or places changed loses its wires and is routed again.
set after [net_signatures]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
global_route -end_incremental
global_connect

tee -variable route_log [list detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1]
set violations unknown
foreach line [split $route_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}

summary_open eco
summary_line "timing ECO: $added cells added, $resized resized, $changed nets rerouted"
summary_line "detailed route: $violations violations after the last iteration"
summary_line "routed: [expr {[design_is_routed] ? "yes" : "no"}]"
summary_close

save_stage eco.odb
