# Clock insertion delay and skew for each cluster of the floorplan, at one corner

source flow/backend.tcl
set corner [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss"}]
set ::env(FLOW_CORNERS) $corner
set odb $::env(CLOCK_ODB)
load_clocked_stage $odb
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
}
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clusters
# The west region ends at the first memory. Each pair of memories owns the strip from there to the
# middle of the gap after it, and the two group pairs form the group region.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [list [[$inst getBBox] xMin] $inst]
    }
}
set memories [lsort -integer -index 0 $memories]

set bands [list [list [lindex $memories 0 0] "west region"]]
for {set i 0} {$i < [llength $memories] - 1} {incr i 2} {
    set left [lindex $memories $i 1]
    set right [lindex $memories [expr {$i + 1}] 1]
    set name [lindex [split [$left getName] .] 0]
    set label [expr {$name eq "u_group" ? "group region" : "channel $name"}]
    if {$i + 2 < [llength $memories]} {
        set end [expr {([[$right getBBox] xMax] + [lindex $memories [expr {$i + 2}] 0]) / 2}]
    } else {
        set end [[$block getDieArea] xMax]
    }
    lappend bands [list $end $label]
}

proc cluster_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach band $::bands {
        if {$x < [lindex $band 0]} {
            return [lindex $band 1]
        }
    }
    return [lindex $::bands end 1]
}

# Latency midway between the early and late arrival of the rising edge, in ps
proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Input registers: those that take a request port through buffers and delay cells alone. Their
# branch leads the other registers on purpose and is a cluster of its own.
proc request_input {inst} {
    set pin [$inst findITerm D]
    if {$pin eq "NULL"} {
        return 0
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match req_* [$bterm getName]]} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Sinks: register clock pins, clock gates and SRAMs apart. The SRAMs are clocked early on purpose
# and are listed against their pin registers below.
set sinks {}
foreach clock {core_clk evt_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
        if {$clock eq "evt_clk"} {
            set cluster evt_clk
        } elseif {[request_input $inst]} {
            set cluster "input registers"
        } else {
            set cluster [cluster_of $inst]
        }
        dict lappend sinks $cluster [list [latency $pin] [get_full_name $pin]]
    }
}
if {![dict exists $sinks "input registers"]} {
    error "no register takes a request port"
}
# The register that drives a net through buffers and inverters
proc driving_register {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master_name [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master_name]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master_name]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Each SRAM's lead on the registers that drive its inputs
set memory_pins {}
foreach item $memories {
    set inst [lindex $item 1]
    set pin [get_pins [$inst getName]/clk]
    set starts {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
        set register [driving_register [$iterm getNet]]
        if {$register ne ""} {
            set clock_pin [get_pins [$register getName]/CLK]
            dict set starts [$register getName] [latency $clock_pin]
        }
    }
    if {![dict size $starts]} {
        error "[$inst getName]: no register drives its inputs"
    }
    set times [dict values $starts]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend memory_pins [list [cluster_of $inst] [latency $pin] $mean [dict size $starts] [get_full_name $pin]]
}

# Report
file mkdir $build_dir/reports
set stage [file rootname [file tail $odb]]
set report [open $build_dir/reports/clock_${stage}_$corner.txt w]
proc line {text} {
    puts $::report $text
    puts $text
}

line "clock insertion delay and skew at $corner, $odb (ps, midway between early and late arrival)"
line [format "%-24s %6s %8s %8s %8s %8s" cluster sinks min mean max skew]
set reported {}
foreach cluster [concat [list "input registers"] [lmap band $bands {lindex $band 1}] evt_clk] {
    if {$cluster in $reported || ![dict exists $sinks $cluster]} continue
    lappend reported $cluster
    set times [lmap entry [dict get $sinks $cluster] {lindex $entry 0}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    line [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $cluster [llength $times] $least $mean $most \
        [expr {$most - $least}]]
}

# Port registers against the mean arrival of their clock's registers, which the port budgets
# count from. Sign-off holds them within 5% of the period.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {core_rst_n evt_rst_n test_mode scan_en}} {
        lappend data_inputs $port
    }
}
set port_flops {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_flops [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 20] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    dict set port_flops [get_full_name [get_cells -of_objects $start]] 1
}

line ""
line [format "%-10s %8s %8s %8s %8s  %s" clock mean "ports" earliest latest "furthest port register"]
foreach clock {core_clk evt_clk} {
    set all {}
    set at_ports {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
        set time [latency $pin]
        lappend all $time
        if {[dict exists $port_flops [get_full_name [get_cells -of_objects $pin]]]} {
            lappend at_ports [list $time [get_full_name $pin]]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set times [lmap entry $at_ports {lindex $entry 0}]
    set furthest [lindex [lsort -real -index 0 [lmap entry $at_ports {
        list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
    }]] end]
    line [format "%-10s %8.1f %8d %8.1f %8.1f  %s %+.1f" $clock $mean [llength $at_ports] \
        [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] \
        [lindex $furthest 1] [lindex $furthest 0]]
}

# Input branch against the mean arrival of every other register of core_clk
set input_times [lmap entry [dict get $sinks "input registers"] {lindex $entry 0}]
set other_times {}
dict for {cluster entries} $sinks {
    if {$cluster in {"input registers" evt_clk}} continue
    lappend other_times {*}[lmap entry $entries {lindex $entry 0}]
}
set others_mean [expr {[tcl::mathop::+ {*}$other_times] / [llength $other_times]}]
set inputs_mean [expr {[tcl::mathop::+ {*}$input_times] / [llength $input_times]}]
line ""
line "input branch against the other registers of core_clk"
line [format "%-10s %8s %8s %8s %8s %6s" clock others inputs lead furthest count]
line [format "%-10s %8.1f %8.1f %8.1f %8.1f %6d" core_clk $others_mean $inputs_mean \
    [expr {$others_mean - $inputs_mean}] [expr {$others_mean - [tcl::mathfunc::min {*}$input_times]}] \
    [llength $input_times]]

line ""
line "SRAM clock pins against their pin registers"
line [format "%-24s %8s %8s %8s %6s  %s" cluster sram registers early count pin]
foreach item $memory_pins {
    lassign $item cluster time mean count name
    line [format "%-24s %8.1f %8.1f %8.1f %6d  %s" $cluster $time $mean [expr {$mean - $time}] $count $name]
}
close $report
