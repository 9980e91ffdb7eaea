# Placed design against its floorplan and scan targets

source flow/load.tcl
set ::env(FLOW_CORNERS) ss
read_libraries
read_db $::env(CHECK_ODB)
read_constraints
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed {}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# CHECK_ONLY names a single check, as the bad-input cases do
proc wanted {name} {
    return [expr {![info exists ::env(CHECK_ONLY)] || $::env(CHECK_ONLY) eq $name}]
}

proc result {name problems {note ""}} {
    if {![wanted $name]} return
    if {[llength $problems]} {
        puts "check $name: FAIL"
        foreach problem [lrange $problems 0 9] {
            puts "  $problem"
        }
        if {[llength $problems] > 10} {
            puts "  ... [expr {[llength $problems] - 10}] more"
        }
        lappend ::failed $name
    } else {
        puts "check $name: ok $note"
    }
}

proc overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Targets
set halo 1.0
set min_channel(fakeram7_256x256) 15.0
set min_channel(fakeram_256x128) 12.0
set m4_pitch 0.048
set min_row 14.0
set west_region 30.0
set max_slvt 35.0
set planned_slvt 25.0
set memory_row {
    {^u_key_w0_h0\.u_bank0\.u_ram$}    {^u_key_w0_h0\.u_bank1\.u_ram$}
    {^u_key_w0_h1\.u_bank0\.u_ram$}    {^u_key_w0_h1\.u_bank1\.u_ram$}
    {^u_result_w0\.u_bank0\.u_ram$}    {^u_result_w0\.u_bank1\.u_ram$}
    {^u_group\..*u_group_mem0\.u_ram$} {^u_group\..*u_group_mem1\.u_ram$}
    {^u_group\..*u_group_mem2\.u_ram$} {^u_group\..*u_group_mem3\.u_ram$}
    {^u_result_w1\.u_bank0\.u_ram$}    {^u_result_w1\.u_bank1\.u_ram$}
    {^u_key_w1_h0\.u_bank0\.u_ram$}    {^u_key_w1_h0\.u_bank1\.u_ram$}
    {^u_key_w1_h1\.u_bank0\.u_ram$}    {^u_key_w1_h1\.u_bank1\.u_ram$}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set memories {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [list [[$inst getBBox] xMin] $inst]
    } else {
        lappend cells $inst
    }
}
set memories [lsort -integer -index 0 $memories]

# Memories: placed, fixed, inside the core, apart
set problems {}
foreach item $memories {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] lies outside the core"
    }
    foreach other $memories {
        set second [lindex $other 1]
        if {$second ne $inst && [$inst getName] < [$second getName] && [overlap $box [$second getBBox]]} {
            lappend problems "[$inst getName] overlaps [$second getName]"
        }
    }
}
result macros $problems "([llength $memories] memories)"

# Supplies: every supply pin on its net, and each net one connected grid
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[wanted supplies] && [catch {check_power_grid -net $net} message]} {
        lappend problems "$net grid: $message"
    }
}
result supplies $problems

# Outline and utilization, fill and decap cells apart. The core is 4:1 unless the memory row needs more width, in which case
# the channels stand at their minimum.
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
set channels {}
set widest_margin 0.0
for {set i 0} {$i < [llength $memories] - 1} {incr i 2} {
    set left [lindex $memories $i 1]
    set right [lindex $memories [expr {$i + 1}] 1]
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    lappend channels [list $channel $min_channel([[$left getMaster] getName])]
    set widest_margin [expr {max($widest_margin, $channel - $min_channel([[$left getMaster] getName]))}]
}
set problems {}
if {abs($aspect - 4.0) > 0.1 && $widest_margin > 0.01} {
    lappend problems [format "core %.3f x %.3f um is %.2f:1, not 4:1" $core_width $core_height $aspect]
}
# Placement adds some 2 points to the floorplan's 50%, and the B0 ECO needs room beyond that.
if {$utilization < 40.0 || $utilization > 62.0} {
    lappend problems [format "placed utilization %.1f%% is outside 40 to 62%%" $utilization]
}
result outline $problems [format "(core %.3f x %.3f um, utilization %.1f%%)" $core_width $core_height $utilization]

# Memory row: order, orientation, channels, north edge, west region
set problems {}
if {[llength $memories] != [llength $memory_row]} {
    lappend problems "[llength $memories] memories, [llength $memory_row] expected"
} else {
    foreach item $memories pattern $memory_row {
        set inst [lindex $item 1]
        if {![regexp $pattern [$inst getName]]} {
            lappend problems "[$inst getName] stands where $pattern belongs"
        }
    }
    set position 0
    foreach item $memories {
        set inst [lindex $item 1]
        set orient [expr {$position % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $orient} {
            lappend problems "[$inst getName] is [$inst getOrient], $orient expected"
        }
        set gap [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
        if {$gap < 0 || $gap >= $m4_pitch} {
            lappend problems [format "%s stands %.3f um below the north core edge" [$inst getName] $gap]
        }
        if {$position % 2 == 0 && $position > 0} {
            set previous [lindex $memories [expr {$position - 1}] 1]
            if {[um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]] < $halo} {
                lappend problems "[$previous getName] and [$inst getName] stand closer than the halo"
            }
        }
        incr position
    }
    foreach channel $channels {
        lassign $channel width least
        if {$width < $least - 0.001} {
            lappend problems [format "channel of %.3f um, under %.1f" $width $least]
        }
    }
    set west [um [expr {[[[lindex $memories 0 1] getBBox] xMin] - [$core xMin]}]]
    if {$west < $west_region} {
        lappend problems [format "west region of %.3f um, under %.1f" $west $west_region]
    }
}
result memory_row $problems [format "(channels %s um)" [join [lmap c $channels {format %.3f [lindex $c 0]}] " "]]

# Keep-outs: no row within the halo of a memory, no row piece under 14 um, no cell on a memory
set problems {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $min_row} {
        lappend problems [format "row %s is %.3f um long" [$row getName] [um [$box dx]]]
    }
    foreach item $memories {
        set memory [[lindex $item 1] getBBox]
        set margin [expr {round($halo * $dbu)}]
        if {[$box xMin] < [$memory xMax] + $margin && [$memory xMin] - $margin < [$box xMax]
            && [$box yMin] < [$memory yMax] + $margin && [$memory yMin] - $margin < [$box yMax]} {
            lappend problems "row [$row getName] enters the halo of [[lindex $item 1] getName]"
        }
    }
}
foreach inst $cells {
    foreach item $memories {
        if {[overlap [$inst getBBox] [[lindex $item 1] getBBox]]} {
            lappend problems "[$inst getName] lies on [[lindex $item 1] getName]"
        }
    }
}
result keep_outs $problems

# Pins: the west edge in the order of the pin order file, the event port on the east edge below
# the memories, nothing on the north or south edge
set west_pins {}
set order_file [open flow/pin_order.cfg]
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $line} {
            lappend bits [list -1 $line]
        } elseif {[regexp "^$line\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend west_pins [lindex $bit 1]
    }
}
close $order_file
set memory_bottom [[[lindex $memories 0 1] getBBox] yMin]
set problems {}
set last_y ""
foreach name $west_pins {
    set box [[$block findBTerm $name] getBBox]
    if {[$box xMin] != [$die xMin]} {
        lappend problems "$name is not on the west edge"
    }
    if {$last_y ne "" && [$box yMin] >= $last_y} {
        lappend problems "$name is out of order"
    }
    set last_y [$box yMin]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $west_pins} continue
    set box [$bterm getBBox]
    if {![string match evt_* $name]} {
        lappend problems "$name is in no group of the pin order file"
    } elseif {[$box xMax] != [$die xMax] || [$box yMax] > $memory_bottom} {
        lappend problems "$name is not on the east edge below the memories"
    }
}
result pins $problems "([llength $west_pins] west, [expr {[llength [$block getBTerms]] - [llength $west_pins] - 2}] east)"

# Routing layers: the flow's setting and the specification's top layer, and every signal pin within them
set problems {}
set flow_file [open flow/load.tcl]
set flow_text [read $flow_file]
close $flow_file
set limits_file [open signoff/cordoba_fdb.limits.toml]
set limits_text [read $limits_file]
close $limits_file
if {![regexp {set_routing_layers -signal (M\d)-(M\d)} $flow_text -> bottom_layer top_layer]} {
    lappend problems "flow/load.tcl sets no signal routing layers"
    set bottom_layer M2
    set top_layer M7
}
regexp {top_layer = "(M\d)"} $limits_text -> limit_layer
if {$top_layer ne $limit_layer} {
    lappend problems "the flow routes up to $top_layer, the specification's top layer is $limit_layer"
}
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set outside ""
    while {$outside eq "" && [$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set level [[$shape cget -layer] getRoutingLevel]
            if {$level > $highest || ($level > 0 && $level < $lowest)} {
                set outside [[$shape cget -layer] getName]
                break
            }
        }
    }
    if {$outside ne ""} {
        lappend problems "net [$net getName] on $outside"
    }
}
result routing_layers $problems "($bottom_layer to $top_layer)"

# Threshold voltages
set total 0
set slvt 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr total
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $total}]
set problems {}
if {$share > $max_slvt} {
    lappend problems [format "SLVT share %.1f%% is over %.1f%%" $share $max_slvt]
} elseif {$share > $planned_slvt} {
    puts [format "warning: SLVT share %.1f%% is over the planned %.1f%%" $share $planned_slvt]
}
result slvt $problems [format "(%.1f%% of %d cells)" $share $total]

# Scan chains
# Chains are traced through buffers only: scan_in[i], then SI to QN from flop to flop, then scan_out[i].
# Hold repair puts the kit's delay cells (HB*) on the shift paths, and they count as buffers.
# A synchronizer's first stage may reach its second stage through inverters as well.
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc buffer_loads {net {through {BUF* HB*}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[matches_any $through $master_name]} {
            lappend loads {*}[buffer_loads [[$inst findITerm Y] getNet] $through]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

proc buffer_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[matches_any {BUF* HB*} [[$inst getMaster] getName]]} {
            return [buffer_source [[$inst findITerm A] getNet]]
        }
        return [$inst getName]
    }
    return ""
}

if {![wanted chains]} {
    set chain_count 0
} else {
    set chain_count 9
}
set domain {}
foreach clock {core_clk evt_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set scan_flops {}
set problems {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        dict set scan_flops [$inst getName] 0
        if {[buffer_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend problems "[$inst getName]: SE is not driven from scan_en"
        }
    } elseif {[string match DFF* $master_name] && ![regexp {sync_q} [$inst getName]]} {
        lappend problems "[$inst getName] ($master_name) is on no chain"
    }
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < 8 ? "core_clk" : "evt_clk"}]
    set loads [buffer_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set last ""
    while {1} {
        set next {}
        set port 0
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set port 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$port || ![llength $next]} break
        if {[llength $next] > 1} {
            lappend problems "chain $chain forks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
            break
        }
        set last [lindex $next 0]
        set name [$last getName]
        if {![dict exists $scan_flops $name]} {
            lappend problems "chain $chain passes [$last getName], no scan flop"
            break
        }
        if {[dict get $scan_flops $name]} {
            lappend problems "chain $chain passes $name a second time"
            break
        }
        dict set scan_flops $name 1
        if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
            lappend problems "chain $chain ($clock) holds $name of [expr {[dict exists $domain $name] ? [dict get $domain $name] : "no clock"}]"
        }
        if {[regexp {meta_q} $name]} {
            set partner [regsub {meta_q} $name q]
            foreach load [buffer_loads [[$last findITerm QN] getNet] {BUF* HB* INV*}] {
                if {[string match *dbBTerm* $load] || [[$load getInst] getName] ne $partner} {
                    lappend problems "$name feeds more than its second stage"
                    break
                }
            }
        }
        incr length
        set loads [buffer_loads [[$last findITerm QN] getNet]]
    }
    if {!$port} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [regexp {meta_q} [$last getName]]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
dict for {name stitched} $scan_flops {
    if {!$stitched} {
        lappend problems "$name is on no chain"
    }
}
set core_lengths [lrange $lengths 0 7]
if {[llength $core_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > max(4, [tcl::mathfunc::max {*}$core_lengths] / 100)} {
        lappend problems "core chains are unbalanced: $core_lengths"
    }
}
result chains $problems "(lengths $lengths)"

if {[llength $failed]} {
    puts "FAIL: [join $failed {, }]"
    exit 1
}
puts "check design: all passed"
