source [file dirname [info script]]/setup.tcl
read_db $build/scan_stitch.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZE
detailed_placement
check_placement -verbose

# CHECKS
check_supplies
check_macros
check_constraints

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -group_path_count 5 -endpoint_path_count 1 -fields {fanout}
report_clock_min_period

set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
}
dict for {flavour count} $counts {
    puts [format "FLAVOUR %s %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

write_db $build/detail.odb
write_def $build/detail.def
write_verilog $build/detail.v
