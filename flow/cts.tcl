# Clock tree: core_clk and evt_clk, with the SRAM clock pins on the register tree

source flow/backend.tcl
load_stage stitch.odb
set_clock_wire_rc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# SRAM clock buffers
# The tree builder puts macro clock pins on a macro tree of their own, which clocked the SRAMs
# 150 ps after the registers that feed them. Behind a buffer of its own, an SRAM is a branch like
# a clock gate's, and the builder balances it with the register tree. The buffer stands at the
# channel mouth, since the channels hold no rows and the pin is at the memory's north end.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set root [$pin getNet]
    $pin disconnect
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block sram_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net

    set box [$pin getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $dbu}]
    } else {
        set x [expr {[$box xMin] - $dbu - [$sram_buffer getWidth]}]
    }
    $buffer setLocation $x [expr {[[$inst getBBox] yMin] - 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement

# Tree
# The clock gates and SRAM buffers form the builder's macro tree. Clustering them by eight within
# 60 um, and laying the tree out across the memory row rather than around it, took about 100 ps
# off the insertion delay and halved the spread of the port registers.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_R \
    -buf_list BUFx12_ASAP7_75t_R \
    -sink_clustering_enable \
    -distance_between_buffers 60 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 60 \
    -no_obstruction_aware \
    -repair_clock_nets

# Clock buffers in RVT
# Placement's wire repair on the clock inputs and the builder's own net repair take buffers of any
# threshold voltage, so every buffer of the clock network goes back to RVT, as the tree uses.
set swapped 0
set nets [list [$block findNet core_clk] [$block findNet evt_clk]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $master_name]} continue
        if {[regexp {^(BUF\w+_ASAP7_75t_)(L|SL)$} $master_name -> base]} {
            $inst swapMaster [[ord::get_db] findMaster ${base}R]
            incr swapped
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
            lappend nets $output
        }
    }
}
puts "clock buffers moved to RVT: $swapped"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Leaf balancing
# The builder leaves the leaves of one cluster up to 90 ps apart. Each leaf buffer whose registers
# are clocked early gets small buffers in front of it, up to 10 ps past the mean, which closed the
# clusters to 20 to 75 ps and brought the port registers within 40 ps of the mean.
proc leaf_latencies {clock} {
    set leaves {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        dict lappend leaves [$net getName] [latency $pin]
    }
    return $leaves
}

set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delay_index 0
proc delay_leaf {net count} {
    set driver [net_driver $net]
    set input [$driver findITerm A]
    set upstream [$input getNet]
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $::block $::delay_buffer clock_delay_buffer_$::delay_index]
        set delay_net [odb::dbNet_create $::block clock_delay_$::delay_index]
        incr ::delay_index
        $delay_net setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $delay_net
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set upstream $delay_net
    }
    $input connect $upstream
}

set tolerance 10.0
set step 25.0
set times {}
dict for {name leaf} [leaf_latencies core_clk] {
    lappend times {*}$leaf
}
set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] + 10.0}]
for {set pass 0} {$pass < 3} {incr pass} {
    set delayed 0
    dict for {name leaf} [leaf_latencies core_clk] {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set mean [expr {[tcl::mathop::+ {*}$leaf] / [llength $leaf]}]
        if {$mean < $target - $tolerance} {
            delay_leaf $net [expr {max(1, int(($target - $mean) / $step))}]
            incr delayed
        }
    }
    puts [format "leaf balancing, pass %d: %d leaves delayed towards %.1f ps" $pass $delayed $target]
    detailed_placement
    estimate_parasitics -placement
}
check_placement -verbose
global_connect

report_cts
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

save_stage cts.odb
