# Flat timing of one revision from its views alone: netlist, one corner's SPEF and the written SDC

source flow/load.tcl
set views $::env(TIMING_VIEWS)
set corner $::env(FLOW_CORNERS)
read_libraries

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeram_256x128.lef
read_verilog $views/cordoba_fdb.v
link_design cordoba_fdb
read_spef $views/cordoba_fdb_$corner.spef

# The written SDC must read cleanly in a session that has neither the flow's environment nor the
# sign-off helper.
set ::sdc_file $views/cordoba_fdb_func.sdc
read_constraints

set failed 0
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $check path"
    }
    set slack [get_property [lindex $paths 0] slack]
    set verdict ""
    if {$slack < 0} {
        set verdict ", FAIL"
        set failed 1
    }
    puts [format "views timing %s %s %+.1f ps%s" $corner $check $slack $verdict]
}
exit $failed
