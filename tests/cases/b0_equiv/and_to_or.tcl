# expect: FAIL  equiv
# The first AND2x2 gate by name becomes an OR2x2 of its flavour, which has the same footprint and
# pins, so only the function changes.
read_db $::env(CASE_INPUT)

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^AND2x2_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
if {[llength $gates] == 0} {
    error "no AND2x2 gate in $::env(CASE_INPUT)"
}

set inst [[ord::get_db_block] findInst [lindex [lsort $gates] 0]]
set from [[$inst getMaster] getName]
regsub {^AND2} $from OR2 to
$inst swapMaster [[ord::get_db] findMaster $to]
puts "case: [$inst getName] from $from to $to"

write_db $::env(CASE_OUTPUT)
