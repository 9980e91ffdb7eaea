# Libraries, databases and constraints common to every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/cordoba_fdb_func.sdc"}]

# Known mismatches between the kit's slow and fast views, and one memory view read for both corners
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
suppress_message ODB 394

# Slow corner for setup, fast corner for hold
proc read_libraries {} {
    set lib_dir $::platform_dir/lib/NLDM
    set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss ff"}]
    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        foreach vt {RVT LVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
        read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    }
}

# Any STA warning while the SDC is read (a name that matches nothing, above all) stops the stage.
proc read_constraints {} {
    tee -variable sdc_log -quiet [list read_sdc $::sdc_file]
    set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $sdc_log]
    if {[llength $warnings]} {
        error "$::sdc_file: [llength $warnings] warning(s) while reading the constraints\n[join $warnings \n]"
    }
}

proc load_stage {odb} {
    read_libraries
    read_db $::build_dir/$odb
    read_constraints
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc save_stage {odb} {
    write_db $::build_dir/$odb
}
