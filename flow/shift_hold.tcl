# Hold repair of the scan shift paths, under the shift constraints

# The functional constraints hold scan_en at 0, which leaves the chains' SI paths out of the
# timing there, so their hold is repaired in a session of its own.
set ::env(FLOW_SDC) constraints/cordoba_fdb_shift.sdc
source flow/backend.tcl
load_clocked_stage repair.odb

repair_hold -hold_margin 15 -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

summary_open shift
summary_line "scan shift, after hold repair"
foreach {label delay corner} {hold min ff hold min ss} {
    lassign [slack_figures $delay $corner] least worst total count
    summary_line [format "%s %s: worst slack %.1f ps, tns %.1f ps, %d failing endpoints" \
        $label $corner $least $total $count]
}
summary_close

save_stage repair.odb
