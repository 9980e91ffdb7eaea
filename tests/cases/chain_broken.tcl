# check: chains
# One flop in the middle of a chain takes SI from scan_en instead of its neighbour
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set output [[$si getNet] getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    if {[string match SDF* [[$driver getMaster] getName]]} {
        $si disconnect
        $si connect [$block findNet scan_en]
        puts "case: [$inst getName] cut off from [$driver getName]"
        break
    }
}
