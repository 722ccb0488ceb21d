# The label decision loop of the labeling unit at the slow corner: the worst setup path into the decided label, the
# redirect map and the allocation and seen flags, each with its stages, on a routed database with its extraction.
source [file dirname [info script]]/setup.tcl
read_db $::env(OMU_DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(OMU_SPEF)

# LOOP ENDPOINTS
foreach {name pattern} {
    decided_label  u_label.decided_label*
    redirect       u_label.redirect*
    allocated      u_label.allocated*
    seen           u_label.seen*
    run_new        u_label.run_new*
} {
    set ends [get_pins -quiet -hierarchical $pattern/D]
    if {[llength $ends] == 0} { error "LOOP no register pins match $pattern" }
    set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
    puts [format "LOOP %-14s slack %8.1f ps to %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    report_checks -to $ends -path_delay max -format full -fields {fanout} -digits 1
}
