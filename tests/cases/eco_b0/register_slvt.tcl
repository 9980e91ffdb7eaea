# expect: hold
# The launching register of the least-hold path at FF swapped to SLVT
set starts {}
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    lappend starts [get_property [lindex [get_property $path points] 0] pin] [get_property $path slack]
}
foreach {pin slack} $starts {
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} continue
    set master_name [[$inst getMaster] getName]
    if {![is_sequential $master_name]} continue
    set faster [flavour $master_name SL]
    if {$faster eq "NULL" || [$faster getName] eq $master_name} continue
    $inst swapMaster $faster
    puts [format "case: %s from %s to %s, its path %.1f ps of hold before, least hold %.1f ps after" \
        [$inst getName] $master_name [$faster getName] $slack [least_hold]]
    break
}
