# Global route, repair on its parasitics, antennas

source flow/backend.tcl
load_clocked_stage repair.odb

file mkdir $build_dir/reports
set_global_routing_layer_adjustment M2-M7 0.25

# Route
# A failed route is kept as groute_failed.odb, for its congestion map.
set overflow "no usage table"
proc route {args} {
    set status [catch {tee -variable route_log [list global_route {*}$args]} message]
    if {$status} {
        write_db $::build_dir/groute_failed.odb
        error $message
    }
    foreach line [split $route_log \n] {
        if {[regexp {^Total\s} $line]} {
            set ::overflow $line
        }
    }
}

pin_access
route -congestion_report_file $build_dir/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

summary_open groute_first
summary_line "global route, before repair"
timing_summary
summary_close

# Repair on the routes' parasitics
# Buffers on the buses that cross the memory row land over the memories, up to 42 um from the
# nearest row, so legalization may move cells further than its default.
set displacement {2000 400}
repair_design
global_route -start_incremental
detailed_placement -max_displacement $displacement
route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose

# Hold
# Routed, the clock reaches the SRAMs up to 90 ps later than estimated after the tree, so several
# hundred SRAM inputs need hold delay again. The resizer reroutes the nets of every buffer it adds,
# which took over an hour here and then stalled, adding buffers without closing the last endpoints.
# So a short endpoint driven through buffers and inverters by a register gets delay buffers on
# that register's output, and any other, such as an SI pin or an input register fed from its
# port, gets them at the pin itself, where setup allows.
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

# The register that drives an endpoint through buffers and inverters
proc driving_register {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master_name [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master_name]} {
            return $driver
        }
        if {![regexp {^(BUF|INV)} $master_name]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set delay_cell HB4xp67_ASAP7_75t_R
set delay_step 34.0
unset_dont_use [get_lib_cells */$delay_cell]
set delay_index 0

# Every slack is read on the routes before the first buffer goes in, and the buffers go in with
# placement parasitics, since with route parasitics each one reroutes its nets.
for {set pass 0} {$pass < 3} {incr pass} {
    # A search frees the paths of the one before, so each corner's endpoints are read at once.
    set short {}
    foreach corner {ff ss} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
            -group_path_count 1000 -endpoint_path_count 1] {
            lappend short [list [get_property $path endpoint] [get_property $path slack]]
        }
    }
    if {![llength $short]} break
    set worst {}
    set at_pins {}
    foreach entry $short {
        lassign $entry endpoint slack
        set register [expr {[get_property $endpoint lib_pin_name] eq "SI" ? "" : [driving_register $endpoint]}]
        if {$register eq ""} {
            lappend at_pins [list $endpoint $slack]
        } elseif {![dict exists $worst $register] || $slack < [dict get $worst $register]} {
            dict set worst $register $slack
        }
    }
    set delays {}
    foreach entry $at_pins {
        lassign $entry pin slack
        set count [expr {int(ceil((8.0 - $slack) / $delay_step))}]
        if {[get_property $pin slack_max] >= 40.0 + 3 * $count * $delay_step} {
            lappend delays [list $pin 1 $count]
        }
    }
    dict for {register slack} $worst {
        set output [sta::find_pin [$register getName]/QN]
        if {$output eq "NULL" || $output eq ""} {
            set output [sta::find_pin [$register getName]/Q]
        }
        set count [expr {int(ceil((8.0 - $slack) / $delay_step))}]
        if {[get_property $output slack_max] >= 40.0 + 3 * $count * $delay_step} {
            lappend delays [list $output 0 $count]
        }
    }
    estimate_parasitics -placement
    global_route -start_incremental
    foreach delay $delays {
        lassign $delay pin at_load count
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set location [list [expr {[[$inst getBBox] xMin] / double($dbu)}] \
            [expr {[[$inst getBBox] yMin] / double($dbu)}]]
        for {set i 0} {$i < $count} {incr i} {
            set net [get_nets -of_objects $pin]
            set name hold_delay_buffer_$delay_index
            if {$at_load} {
                insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin -location $location \
                    -buffer_name $name -net_name hold_delay_$delay_index
            } else {
                insert_buffer -buffer_cell $delay_cell -net $net -location $location \
                    -buffer_name $name -net_name hold_delay_$delay_index
            }
            incr delay_index
        }
    }
    detailed_placement -max_displacement $displacement
    route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion_hold.rpt
    estimate_parasitics -global_routing
    puts "hold by hand, pass $pass: [llength $short] short endpoints, [llength $delays] delayed"
    if {![llength $delays]} break
}
set_dont_use [get_lib_cells */$delay_cell]

# Antennas
# The kit's LEF has no antenna rules, so the check normally finds nothing and no diode is placed.
set antenna_nets [check_antennas -report_file $build_dir/reports/groute_antennas.rpt]
if {$antenna_nets} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
    set antenna_nets [check_antennas -report_file $build_dir/reports/groute_antennas.rpt]
}
global_connect

# Summary
summary_open groute
summary_line "global route, after repair"
summary_line "global route: $overflow"
summary_line "antenna nets: $antenna_nets"
timing_summary
area_summary
summary_close
worst_path_reports $build_dir/reports/groute_paths.txt

save_stage groute.odb
