source [file dirname [info script]]/late_setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# FILL
# The decaps and fillers went in before detailed routing. Any gap left since is closed with plain fillers, since
# decaps placed now could break spacing to the M1 wires beside them.
set fillers {}
foreach size {"" xp5} {
    foreach flavour {L R SL} { lappend fillers FILLER${size}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect

# FINAL CHECKS
check_placement -verbose
check_supplies
check_macros
check_timed

drt::check_drc -output_file $build/final_drc.rpt
set report [open $build/final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "DRC $markers markers in the routed layout"

# OUTPUTS
write_db $build/final.odb
write_def $build/final.def
set fill_cells $fillers
foreach size {x10 x6 x4 x2 x1} {
    foreach flavour {L R SL} { lappend fill_cells DECAP${size}_ASAP7_75t_$flavour }
}
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $build/final.v

# REPORTS
# The extraction comes after the outputs are written, because it drops the router's patches from the database. The
# timer sees the extracted wires only once they are read back from the SPEF. A derivative reads its port budgets
# again on them (port_budgets_on_wires), as the sign-off chooses their reference register on its extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
if {[info exists port_budgets_on_wires] && $port_budgets_on_wires} {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format end -group_path_count 3
    report_checks -corner $corner -path_delay min -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area

# GDS
# The memories have no layout in the kit and stay as their LEF pins. KLayout streams out the DEF with the
# platform's layer map, then puts the cell layouts in place.
file delete $build/final.gds
exec klayout -zz -r [file dirname [info script]]/stream.py \
    -rd design=$build/final.def -rd gds=$build/final.gds -rd platform=$platform >@ stdout 2>@ stderr
if {![file exists $build/final.gds]} { error "GDS was not written" }
