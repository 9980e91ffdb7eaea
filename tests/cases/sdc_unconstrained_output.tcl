# check: constraints
# A new output port on a register output, with no output delay
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set port [odb::dbBTerm_create [[$inst findITerm QN] getNet] spare_out]
        $port setIoType OUTPUT
        break
    }
}
