# check: slvt
# Two cells in five of RVT moved to SLVT
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_R$} $name -> base] || [string match TAPCELL* $name]} continue
    if {[incr count] % 5 >= 2} continue
    set slvt [$db findMaster ${base}_SL]
    if {$slvt ne "NULL"} {
        $inst swapMaster $slvt
    }
}
