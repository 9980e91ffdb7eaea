# B0 round two: the registers at the endpoints that still fail, then a last pass of gate swaps

source eco/b0.tcl
load_round round1.odb
set masters [instance_masters]

# Endpoint registers
# A faster register has a shorter setup time, but its clock-to-output also shortens the short
# paths that it starts. Each failing register takes the fastest flavour that leaves 5 ps of hold
# at FF and SS over the whole design, or keeps its own.
set hold_floor 5.0
set hold_start [least_hold]
set registers {}
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property [lindex [get_property $path points] end] pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers $inst $pin
    }
}

foreach {inst pin} $registers {
    set own [$inst getMaster]
    set own_setup [get_property $pin slack_max]
    set kept [$own getName]
    foreach vt {SL L} {
        set faster [flavour [$own getName] $vt]
        if {$faster eq "NULL" || [$faster getName] eq [$own getName]} continue
        $inst swapMaster $faster
        set setup [get_property $pin slack_max]
        set hold [least_hold]
        set short [find_timing_paths -path_delay min -scenes ff -group_path_count 1 -sort_by_slack \
            -through [get_pins -of_objects [get_cells -of_objects $pin] -filter direction==output]]
        set short_end [get_full_name [get_property [lindex [get_property [lindex $short 0] points] end] pin]]
        puts [format "round2: %s as %s, setup %.1f ps, least hold %.1f ps, from it at FF %.1f ps to %s" \
            [$inst getName] [$faster getName] $setup $hold [get_property [lindex $short 0] slack] $short_end]
        if {$setup > $own_setup && $hold >= min($hold_floor, $hold_start)} {
            set kept [$faster getName]
            break
        }
        $inst swapMaster $own
    }
    puts [format "round2: %s %s, setup %.1f ps before, %.1f ps after, least hold %.1f ps" \
        [$inst getName] $kept $own_setup [get_property $pin slack_max] [least_hold]]
}

# Last gate pass
set margin 5.0
set hold_guard 15.0
lassign [swap_gates $margin $hold_guard] count held
puts "round2: $count gates to SLVT, $held kept for hold"

set restored [restore_hold $hold_floor $masters]
puts "round2: $restored cells restored for hold under $hold_floor ps"
apply_case
if {[least_hold] < min($hold_floor, $hold_start)} {
    error "round2 hold [least_hold] ps is under $hold_floor ps"
}

check_swaps_only $masters round2
round_summary round2 round1 $masters "B0 round two, register and gate swaps"
save_stage round2.odb
