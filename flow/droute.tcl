# Detailed route

source flow/backend.tcl
read_libraries
read_db $build_dir/groute.odb
set_stage_rules

file mkdir $build_dir/reports
tee -variable route_log [list detailed_route \
    -output_drc $build_dir/reports/droute_drc.rpt \
    -verbose 1]

# Antennas, in case a rule ever applies
set antenna_nets [check_antennas -report_file $build_dir/reports/droute_antennas.rpt]
if {$antenna_nets} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $build_dir/reports/droute_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $build_dir/reports/droute_antennas.rpt]
}

set violations unknown
foreach line [split $route_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}
summary_open droute
summary_line "detailed route: $violations violations after the last iteration"
summary_line "antenna nets: $antenna_nets"
summary_line "routed: [expr {[design_is_routed] ? "yes" : "no"}]"
summary_close

save_stage droute.odb
