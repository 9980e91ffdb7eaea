# Placement: global placement around the channel mouths, repair, detailed placement

source flow/load.tcl
load_stage scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channel mouths
# Every channel carries several hundred nets down to its mouth, and cells placed there leave global routing
# no room. A soft blockage keeps global placement out of each mouth; legalization may still use it.
set mouth_depth 8.0
set mouth_side 2.0
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [list [[$inst getBBox] xMin] $inst]
    }
}
set memories [lsort -integer -index 0 $memories]
set mouths 0
for {set i 0} {$i < [llength $memories] - 1} {incr i} {
    set left [lindex $memories $i 1]
    set right [lindex $memories [expr {$i + 1}] 1]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} continue
    set x1 [expr {[[$left getBBox] xMax] / double($dbu) - $mouth_side}]
    set x2 [expr {[[$right getBBox] xMin] / double($dbu) + $mouth_side}]
    set y2 [expr {[[$left getBBox] yMin] / double($dbu)}]
    set y1 [expr {$y2 - $mouth_depth}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    incr mouths
}
puts "channel mouths blocked: $mouths"

# Port buffers
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en get theirs by hand.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Global placement
# Routability mode spent most of the stage reverting to its snapshots here, without easing the
# congestion, so the channel mouths are left to the blockages and the report's global route.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Electrical repair
# The test inputs are held by case analysis, which hides their nets from repair_design. They are
# freed for it, so that scan_en (some 7,700 SE pins) and test_mode get buffer trees.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Timing repair
# Scan flops may be resized here only: left free during timing-driven placement, repair_design
# there ran for over 15 minutes. The setup margin of 40 ps is about the step from A0 (925.9 ps)
# to B0 (888.8 ps).
unset_dont_use SDFH*
repair_timing -setup -setup_margin 40 -repair_tns 100
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supplies of the new buffers
global_connect

save_stage place.odb
