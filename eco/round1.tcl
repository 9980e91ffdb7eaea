# B0 round one: gates on the failing paths of A0's final database swapped to SLVT

source eco/b0.tcl
load_round a0.odb
set masters [instance_masters]

summary_open round1_before
summary_line "A0's final database, core_clk period $::env(CORE_PERIOD) ps"
timing_summary
summary_close

# Swaps
# A pass swaps the R and L gates on every SS path that lacks 5 ps of setup slack. The passes stop
# once a pass finds nothing to swap or gains less than 1 ps of TNS.
set margin 5.0
set hold_guard 15.0
set hold_start [least_hold]
set total_before [lindex [slack_figures max ss] 2]
for {set pass 1} {$pass <= 8} {incr pass} {
    lassign [swap_gates $margin $hold_guard] count held
    lassign [slack_figures max ss] least worst total failing
    puts [format "round1 pass %d: %d gates to SLVT, %d kept for hold; setup ss %.1f ps, tns %.1f ps, %d failing" \
        $pass $count $held $least $total $failing]
    if {!$count || $total - $total_before < 1.0} break
    set total_before $total
}

set hold_floor 5.0
set restored [restore_hold $hold_floor $masters]
puts "round1: $restored cells restored for hold under $hold_floor ps"
apply_case
if {[least_hold] < min($hold_floor, $hold_start)} {
    error "round1 hold [least_hold] ps is under $hold_floor ps"
}

check_swaps_only $masters round1
round_summary round1 "" $masters "B0 round one, gate swaps"
save_stage round1.odb
