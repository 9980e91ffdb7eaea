# Clock tree: a balanced trunk of core_clk to one root per cluster, local trees below it

source flow/backend.tcl
load_stage stitch.odb
set_clock_wire_rc
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc members {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : {}}]
}

proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Clusters
# The same bands as the clock report: the west region up to the first memory, each pair of memories
# up to the middle of the gap after it, and the two group pairs together as the group region.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [list [[$inst getBBox] xMin] $inst]
    }
}
set memories [lsort -integer -index 0 $memories]
set bands [list [list [lindex $memories 0 0] west]]
for {set i 0} {$i < [llength $memories] - 1} {incr i 2} {
    set name [lindex [split [[lindex $memories $i 1] getName] .] 0]
    if {$i + 2 < [llength $memories]} {
        set end [expr {([[[lindex $memories [expr {$i + 1}] 1] getBBox] xMax] + [lindex $memories [expr {$i + 2}] 0]) / 2}]
    } else {
        set end [[$block getDieArea] xMax]
    }
    if {[lindex $bands end 1] eq $name} {
        lset bands end 0 $end
    } else {
        lappend bands [list $end $name]
    }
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

# Clock gates
# A clock gate of core_clk whose registers lie in several clusters gets a copy for each further
# cluster, which takes that cluster's registers. With one gate for a read-back stage across the
# row, the builder made leaves 200 um wide. Each gate then moves to the centre of its registers,
# so that its branch starts where its tree will be.
set gates_of_core {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] eq "core_clk"} {
        lappend gates_of_core $inst
    }
}
set copies 0
foreach inst $gates_of_core {
    set gated [[$inst findITerm GCLK] getNet]
    set by_cluster {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend by_cluster [cluster_of [$iterm getInst]] $iterm
    }
    set order [lsort -integer -decreasing -index 1 [lmap {cluster pins} $by_cluster {list $cluster [llength $pins]}]]
    foreach entry [lrange $order 1 end] {
        set cluster [lindex $entry 0]
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$cluster]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create $block [$gated getName]_$cluster]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm [dict get $by_cluster $cluster] {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "clock gate copies: $copies"

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count} {
        $inst setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
    }
}
detailed_placement

# Sinks of core_clk by cluster
set registers {}
set gates {}
set srams {}
set core_net [$block findNet core_clk]
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set cluster [cluster_of $inst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend srams $cluster $iterm
    } elseif {[string match ICG* $master_name]} {
        dict lappend gates $cluster $iterm
    } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        dict lappend registers $cluster $iterm
    } else {
        error "core_clk drives [$inst getName] ($master_name), which the tree does not expect"
    }
}

# Input registers
# The registers that take a request port through buffers alone get a root of their own in the west
# region, which the balancing below sets ahead of the other registers (see the specification,
# Clocking). Their hold then needs about one delay cell less.
proc request_input {inst} {
    set pin [$inst findITerm D]
    if {$pin eq "NULL"} {
        return 0
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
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
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set input_registers {}
set west_registers {}
foreach iterm [members $registers west] {
    if {[request_input [$iterm getInst]]} {
        lappend input_registers $iterm
    } else {
        lappend west_registers $iterm
    }
}
dict set registers west $west_registers
if {![llength $input_registers]} {
    error "clock tree: no register takes a request port"
}
puts "input registers: [llength $input_registers]"

# Each cluster's root stands at the centre of its registers and clock gates.
set clusters {}
foreach band $bands {
    set cluster [lindex $band 1]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [concat [members $registers $cluster] [members $gates $cluster]] {
        lassign [center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    lappend clusters [list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
if {[llength $clusters] != 8} {
    error "clock tree: [llength $clusters] clusters, the trunk is laid out for 8"
}

# Trunk
# A binary tree along the middle of the logic strip: the root stands midway between the two halves'
# nodes, each node midway between its two children, and the leaves are the cluster roots. Every path
# from the root to a leaf has the same number of buffers, with a repeater at most every 120 um, which
# gave less delay than 60 um at the slow corner. The feed runs from the west pin to the root. Trunk
# nets are routed at double spacing. The kit allows only the widths of each layer's width table
# (0.024 um, then 0.12 um on M4 and M5), and double-width trunks left the router stuck at 57
# rectangle-only and spacing violations on M4 and M5.
set trunk_y [expr {([um [$core yMin]] + [um [[[lindex $memories 0 1] getBBox] yMin]] - 1.0) / 2}]
set span 120.0
set node_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set repeater [$db findMaster BUFx12f_ASAP7_75t_SL]
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets {}
set trunk_index 0

proc add_buffer {master x y input_net} {
    set name clock_trunk_$::trunk_index
    incr ::trunk_index
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    set x [expr {max([um [$::core xMin]], min($x, [um [$::core xMax]] - [um [$master getWidth]]))}]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_nets $net
    return $net
}

# Repeaters spread evenly along the L-shaped path from (x1, y1) to (x2, y2), which runs first along
# x and then along y, or the other way round when the first leg is given as y
proc add_repeaters {net count x1 y1 x2 y2 {first x}} {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    for {set i 1} {$i <= $count} {incr i} {
        set step [expr {$length * $i / ($count + 1)}]
        if {$first eq "x" && $step <= abs($x2 - $x1)} {
            set x [expr {$x1 + ($x2 > $x1 ? $step : -$step)}]
            set y $y1
        } elseif {$first eq "x"} {
            set x $x2
            set rest [expr {$step - abs($x2 - $x1)}]
            set y [expr {$y1 + ($y2 > $y1 ? $rest : -$rest)}]
        } elseif {$step <= abs($y2 - $y1)} {
            set x $x1
            set y [expr {$y1 + ($y2 > $y1 ? $step : -$step)}]
        } else {
            set rest [expr {$step - abs($y2 - $y1)}]
            set x [expr {$x1 + ($x2 > $x1 ? $rest : -$rest)}]
            set y $y2
        }
        set net [add_buffer $::repeater $x $y $net]
    }
    return $net
}

set levels [list [lmap cluster $clusters {list [lindex $cluster 1] [lindex $cluster 2]}]]
while {[llength [lindex $levels end]] > 1} {
    set parents {}
    foreach {left right} [lindex $levels end] {
        lappend parents [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] $trunk_y]
    }
    lappend levels $parents
}
set levels [lreverse $levels]

# Repeaters on each level: the most that any of its branches needs
set repeaters {}
for {set level 1} {$level < [llength $levels]} {incr level} {
    set most 0
    set children [lindex $levels $level]
    for {set index 0} {$index < [llength $children]} {incr index} {
        lassign [lindex $children $index] x y
        lassign [lindex $levels [expr {$level - 1}] [expr {$index / 2}]] px py
        set need [expr {int(ceil((abs($x - $px) + abs($y - $py)) / $span)) - 1}]
        set most [expr {max($most, $need)}]
    }
    lappend repeaters $most
}

set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$pin getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set feed_x [expr {[um [$core xMin]] + 1.0}]
set net [add_buffer $node_buffer $feed_x $pin_y $core_net]
lassign [lindex $levels 0 0] root_x root_y
set feed_count [expr {int(ceil((abs($root_x - $feed_x) + abs($root_y - $pin_y)) / $span)) - 1}]
set net [add_repeaters $net $feed_count $feed_x $pin_y $root_x $root_y y]
set net [add_buffer $node_buffer $root_x $root_y $net]
set current [list $net]

for {set level 1} {$level < [llength $levels]} {incr level} {
    set count [lindex $repeaters [expr {$level - 1}]]
    set next {}
    set children [lindex $levels $level]
    for {set index 0} {$index < [llength $children]} {incr index} {
        set parent_net [lindex $current [expr {$index / 2}]]
        lassign [lindex $levels [expr {$level - 1}] [expr {$index / 2}]] px py
        lassign [lindex $children $index] x y
        set net [add_repeaters $parent_net $count $px $py $x $y]
        lappend next [add_buffer $node_buffer $x $y $net]
    }
    set current $next
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "trunk: %d buffers, feed of %d repeaters, %s repeaters per level below the root" \
    $trunk_index $feed_count $repeaters]

# Cluster roots
# Each leaf of the trunk drives the cluster's clock gates and the root of the cluster's own register
# tree, so a gated branch has the same depth as an ungated one. The SRAM buffers hang on the net
# ahead of the leaf: an SRAM then skips the leaf, the branch root and the branch's tree, and leads
# its pin registers by their delay (see the specification, Clocking).
set local_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set sram_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set local_nets {}
set sram_index 0
foreach cluster $clusters tap $current {
    set name [lindex $cluster 0]
    lassign [lrange $cluster 1 2] x y
    set local [odb::dbInst_create $block $local_buffer clock_local_$name]
    set local_net [odb::dbNet_create $block clock_local_$name]
    $local_net setSigType CLOCK
    [$local findITerm A] connect $tap
    [$local findITerm Y] connect $local_net
    $local setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $local setPlacementStatus PLACED
    lappend local_nets $local_net
    foreach iterm [members $registers $name] {
        $iterm disconnect
        $iterm connect $local_net
    }
    foreach iterm [members $gates $name] {
        $iterm disconnect
        $iterm connect $tap
    }
    if {$name eq "west"} {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $input_registers {
            lassign [center [$iterm getInst]] cx cy
            set sum_x [expr {$sum_x + $cx}]
            set sum_y [expr {$sum_y + $cy}]
        }
        set inputs [odb::dbInst_create $block $local_buffer clock_local_inputs]
        set inputs_net [odb::dbNet_create $block clock_local_inputs]
        $inputs_net setSigType CLOCK
        [$inputs findITerm A] connect $tap
        [$inputs findITerm Y] connect $inputs_net
        $inputs setLocation [expr {round($sum_x / [llength $input_registers] * $dbu)}] \
            [expr {round($sum_y / [llength $input_registers] * $dbu)}]
        $inputs setPlacementStatus PLACED
        lappend local_nets $inputs_net
        foreach iterm $input_registers {
            $iterm disconnect
            $iterm connect $inputs_net
        }
    }

    # SRAM buffers at the channel mouth, since the channels hold no rows and the pin is at the
    # memory's north end. They hang two trunk levels up, ahead of the leaf buffer and its parent node,
    # because at the fast corner the wire up the channel takes back much of the lead. Their nets get
    # the trunk's double spacing.
    set trunk_input $tap
    for {set level 0} {$level < 2} {incr level} {
        set trunk_input [[[[$trunk_input getFirstOutput] getInst] findITerm A] getNet]
    }
    foreach iterm [members $srams $name] {
        set inst [$iterm getInst]
        $iterm disconnect
        set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$sram_index]
        set clock_net [odb::dbNet_create $block sram_clock_$sram_index]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $trunk_input
        [$buffer findITerm Y] connect $clock_net
        $iterm connect $clock_net
        set box [$iterm getBBox]
        if {[$inst getOrient] eq "MY"} {
            set bx [expr {[$box xMax] + $dbu}]
        } else {
            set bx [expr {[$box xMin] - $dbu - [$sram_buffer getWidth]}]
        }
        $buffer setLocation $bx [expr {[[$inst getBBox] yMin] - 2 * $dbu}]
        $buffer setPlacementStatus PLACED
        assign_ndr -ndr clock_trunk -net [$clock_net getName]
        incr sram_index
    }
}
detailed_placement

# Local trees
# The builder grows a tree below each cluster root, each clock gate and the event clock, and
# leaves the trunk alone.
set tree_nets [lmap net $local_nets {$net getName}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets evt_clk
repair_clock_inverters
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -balance_levels

# Wide leaves
# The builder's clusters keep their sink count but not always their diameter, and leaves up to
# 20 by 72 um came out. The widest missed the 60 ps clock slew at TT once routed, with a BUFx16f
# driving them, which leaves the slew round no larger size. So a leaf whose sinks span more than
# 48 um (width plus height) is split at its median along the longer side, and the far half gets a
# copy of the leaf buffer at its centre. Both halves are looked at again.
set leaf_span 48.0
set split_index 0
set leaf_nets {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} {
        lappend leaf_nets $net
    }
}
while {[llength $leaf_nets]} {
    set net [lindex $leaf_nets 0]
    set leaf_nets [lrange $leaf_nets 1 end]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks [concat [center [$iterm getInst]] [list $iterm]]
        }
    }
    if {$driver eq "" || [llength $sinks] < 4} continue
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $leaf_span} continue
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set copy [odb::dbInst_create $block [$driver getMaster] clock_leaf_split_$split_index]
    set copy_net [odb::dbNet_create $block clock_leaf_split_$split_index]
    incr split_index
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $copy_net
    }
    foreach {buffer group} [list $driver [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]] $copy $far] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
    }
    puts [format "wide leaf %s: %d sinks over %.1f by %.1f um, split" [$net getName] [llength $sinks] $width $height]
    lappend leaf_nets $net $copy_net
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Branch balancing
# Every register of core_clk hangs below one branch root: a cluster's local root or a clock gate.
# Branches whose registers are clocked early get delay buffers in front of their root, towards the
# latest branch's mean, so the clusters are balanced at the trunk and not at the leaves.
proc branch_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]] || [string match clock_local_* [$driver getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc branch_latencies {{with_counts 0}} {
    set times {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
        set root [branch_root [$inst findITerm [get_property $pin lib_pin_name]]]
        if {$root eq ""} {
            error "[get_full_name $pin] hangs below no branch root"
        }
        dict lappend times [$root getName] [latency $pin]
    }
    set means {}
    dict for {root list} $times {
        set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
        dict set means $root [expr {$with_counts ? [list $mean [llength $list]] : $mean}]
    }
    return $means
}

set delay_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
set delay_index 0
proc delay_branch {root count {master ""}} {
    if {$master eq ""} {
        set master $::delay_buffer
    }
    set pin [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
    set upstream [$pin getNet]
    $pin disconnect
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $::block $master clock_delay_$::delay_index]
        set net [odb::dbNet_create $::block clock_delay_$::delay_index]
        incr ::delay_index
        $net setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$root getLocation]
        $buffer setPlacementStatus PLACED
        set upstream $net
    }
    $pin connect $upstream
}

# The target stays at the latest branch of the first pass, and a branch gets only the buffers
# that fit below it, so that the target does not creep up from pass to pass.
set tolerance 6.0
set step 22.0
set target ""
for {set pass 0} {$pass < 3} {incr pass} {
    set means [dict remove [branch_latencies] clock_local_inputs]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set delayed 0
    dict for {name mean} $means {
        if {$mean < $target - $tolerance} {
            delay_branch [$block findInst $name] [expr {max(1, int(floor(($target - $mean) / $step + 0.25)))}]
            incr delayed
        }
    }
    puts [format "branch balancing, pass %d: %d of %d branches delayed towards %.1f ps" \
        $pass $delayed [dict size $means] $target]
    detailed_placement
    estimate_parasitics -placement
}

# The input registers' branch comes last, towards the mean arrival of all other registers less
# its lead. Delay buffers go in one at a time and are timed after each, the largest whose usual
# delay does not pass the lead by more than 3 ps first, since one BUFx4 alone is about 21 ps.
set input_lead 22.0
set input_steps {BUFx4_ASAP7_75t_SL 21.0 BUFx2_ASAP7_75t_SL 18.0 BUFx12f_ASAP7_75t_SL 12.0}
proc input_branch {} {
    set branches [branch_latencies 1]
    set others [dict remove $branches clock_local_inputs]
    set weighted [tcl::mathop::+ {*}[lmap {name entry} $others {expr {[lindex $entry 0] * [lindex $entry 1]}}]]
    set registers_mean [expr {$weighted / [tcl::mathop::+ {*}[lmap {name entry} $others {lindex $entry 1}]]}]
    return [list $registers_mean [lindex [dict get $branches clock_local_inputs] 0]]
}
for {set added 0} {$added < 8} {incr added} {
    lassign [input_branch] registers_mean input_mean
    set excess [expr {$registers_mean - $input_mean - $input_lead}]
    puts [format "input branch: %.1f ps against the registers' mean of %.1f ps" $input_mean $registers_mean]
    set pick ""
    foreach {name step} $input_steps {
        if {$step <= $excess + 3.0} {
            set pick $name
            break
        }
    }
    if {$pick eq ""} break
    delay_branch [$block findInst clock_local_inputs] 1 [$db findMaster $pick]
    detailed_placement
    estimate_parasitics -placement
    puts "input branch: $pick added"
}
dict for {name mean} [branch_latencies] {
    puts [format "branch %-56s %6.1f ps" $name $mean]
}

check_placement -verbose
global_connect

report_cts
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

save_stage cts.odb
