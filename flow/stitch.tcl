# Scan chains stitched by location, then repair and legalization

source flow/load.tcl
load_stage place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Chains by location: the flops are cut into horizontal bands of equal count, one band a chain.
# A chain runs east along the lower half of its band and back west along the upper half, so that
# both of its ends lie near its ports on the west edge. A synchronizer's first stage is always
# followed by its own second stage, so that it feeds no other flop and never ends a chain.
proc location_chains {flops count} {
    set by_name {}
    foreach inst $flops {
        dict set by_name [$inst getName] $inst
    }
    set second_stage {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp {meta_q} $name]} {
            set partner [regsub {meta_q} $name q]
            if {[dict exists $by_name $partner]} {
                dict set second_stage $name [dict get $by_name $partner]
            } else {
                puts "warning: no second stage found for $name"
            }
        }
    }
    set followers [dict values $second_stage]

    set placed {}
    foreach inst $flops {
        if {$inst in $followers} continue
        set box [$inst getBBox]
        lappend placed [list [$box xMin] [$box yMin] $inst]
    }
    set placed [lsort -integer -index 1 $placed]

    set chains {}
    set start 0
    for {set band 0} {$band < $count} {incr band} {
        set end [expr {round(double([llength $placed]) * ($band + 1) / $count) - 1}]
        set members [lrange $placed $start $end]
        set half [expr {[llength $members] / 2}]
        set outward [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
        set return [lsort -integer -decreasing -index 0 [lrange $members $half end]]
        set chain {}
        foreach item [concat $outward $return] {
            set inst [lindex $item 2]
            lappend chain $inst
            if {[dict exists $second_stage [$inst getName]]} {
                lappend chain [dict get $second_stage [$inst getName]]
            }
        }
        lappend chains $chain
        set start [expr {$end + 1}]
    }
    return $chains
}

proc output_net {inst} {
    return [[$inst findITerm QN] getNet]
}

# Drop a buffer or tie cell left without loads, and whatever fed only it
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""} return
        set master_name [[$driver getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master_name]} return
        set input [expr {[string match TIE* $master_name] ? "NULL" : [[$driver findITerm A] getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Chain 8 carries the evt_clk flops, chains 0 to 7 the core_clk flops
set chains [location_chains [scan_flops core_clk] $core_chains]
lappend chains {*}[location_chains [scan_flops evt_clk] 1]

set chain_file [open $build_dir/chains.txt w]
set index 0
foreach chain $chains {
    # Chain input: a buffer at the port drives the first SI
    set first [lindex $chain 0]
    set scan_in [$block findNet "scan_in\[$index\]"]
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect $scan_in
    set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    insert_buffer -net [$scan_in getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name scan_in_${index}_buffer -net_name scan_in_${index}_buffered \
        -location [list [expr {[$port_box xMax] / double($dbu) + 1.0}] [expr {[$port_box yMin] / double($dbu)}]]

    # SDFH has only QN, so every flop passes its neighbour's data inverted along the chain.
    set previous $first
    foreach inst [lrange $chain 1 end] {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect [output_net $previous]
        set previous $inst
    }

    # Chain output: the port leaves the constant net that synthesis tied it to, and a new buffer
    # beside it takes the last QN.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block scan_out_${index}_port]
    $port connect $port_net
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_out_${index}_buffer]
    [$port_buffer findITerm Y] connect $port_net
    [$port_buffer findITerm A] connect [output_net $previous]
    set port_box [$port getBBox]
    $port_buffer setLocation [expr {[$port_box xMax] + $dbu}] [$port_box yMin]
    $port_buffer setPlacementStatus PLACED
    if {![llength [$tied getBTerms]]} {
        remove_unloaded $tied
    }

    puts $chain_file "chain $index [llength $chain]"
    foreach inst $chain {
        puts $chain_file "  [$inst getName]"
    }
    puts "chain $index: [llength $chain] flops, [[$first getMaster] getName] [$first getName] to [$previous getName]"
    incr index
}
close $chain_file

# Repair and legalization
# Legalizing the new buffers moves cells, so timing is repaired once more after it.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
unset_dont_use SDFH*
repair_timing -setup -setup_margin 40 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supplies of the new buffers
global_connect

save_stage stitch.odb
