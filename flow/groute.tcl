# Global route, repair on its parasitics, antennas

source flow/backend.tcl
load_clocked_stage repair.odb

file mkdir $build_dir/reports
set_global_routing_layer_adjustment M2-M7 0.25

# Route
# A failed route is kept as groute_failed.odb, for its congestion map.
proc route {args} {
    set status [catch {tee -variable ::route_log [list global_route {*}$args]} message]
    if {$status} {
        write_db $::build_dir/groute_failed.odb
        error $message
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
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose
global_route -start_incremental
detailed_placement -max_displacement $displacement
route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion_timing.rpt
estimate_parasitics -global_routing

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
set overflow none
foreach line [split $route_log \n] {
    if {[regexp {^Total\s} $line]} {
        set overflow $line
    }
}
summary_open groute
summary_line "global route, after repair"
summary_line "global route: $overflow"
summary_line "antenna nets: $antenna_nets"
timing_summary
area_summary
summary_close
worst_path_reports $build_dir/reports/groute_paths.txt

save_stage groute.odb
