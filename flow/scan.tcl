# Scan flops: every plain flop becomes the scan flop of the same drive and threshold voltage

source flow/load.tcl
load_stage pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# The kit's scan_replace fails on ASAP7, so the swap is done here: a new SDFH instance takes over the
# D, CLK and QN nets and the name of the old flop. SI takes the flop's own QN until the chains are
# stitched, so that no constant net with thousands of pins pulls on the placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
        if {[regexp {^DFF} $master_name]} {
            lappend kept "$name ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set qn [dict get $nets QN]
    if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block "${name}_qn"]
        dict set nets QN $qn
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SI] connect $qn
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "scan flops: $swapped swapped"
foreach flop $kept {
    puts "not swapped: $flop"
}

save_stage scan.odb
