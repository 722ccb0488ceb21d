source [file dirname [info script]]/setup.tcl
read_db $build/power.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Every plain flop but the synchronizer stages becomes the scan flop of the same drive. Both store the inverse of
# what they take and show it on QN, so the function is unchanged with scan_en low.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} continue
    set name [$inst getName]
    if {[regexp {(^|\.)stage[123](\\?\[[0-9]+\\?\])?\$} $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "SCAN swapped $swapped flops, left $kept synchronizer stages"
if {$swapped == 0} { error "SCAN found no flop to swap" }

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
