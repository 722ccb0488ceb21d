# The labeling unit's decision at the slow corner: the worst setup path of the loop among its own registers, and
# the worst path into each group of its registers, on a routed database with its extraction. A negative slack fails.
source [file dirname [info script]]/setup.tcl
read_db $::env(OMU_DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(OMU_SPEF)

proc registers {patterns pin} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet -hierarchical $pattern/$pin]
        if {[llength $found] == 0} { error "LOOP no register pins match $pattern/$pin" }
        lappend pins {*}$found
    }
    return $pins
}

proc worst {name from to} {
    set options [list -to $to -path_delay max -group_path_count 1]
    if {$from ne ""} { lappend options -from $from }
    set path [lindex [find_timing_paths {*}$options] 0]
    if {$path eq ""} { error "LOOP no path for $name" }
    set slack [get_property $path slack]
    puts [format "LOOP %-14s slack %8.1f ps from %s to %s" $name $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks {*}[lrange $options 0 end-2] -format full -fields {fanout} -digits 1
    return $slack
}

# LOOP REGISTERS
# The window holds P(c - 1), P(c) and P(c + 1) already translated; the translation of the entering label and the
# merge correction lie in front of window_right.
set loop {u_label.window_left* u_label.window_center* u_label.window_right* u_label.decided_label*
          u_label.run_new* u_label.redirect* u_label.allocated* u_label.seen*}
set worst_slack [worst loop [registers $loop CLK] [registers $loop D]]

# EACH GROUP
foreach {name pattern} {
    decided_label  u_label.decided_label*
    window         u_label.window_*
    redirect       u_label.redirect*
    allocated      u_label.allocated*
    seen           u_label.seen*
    run_new        u_label.run_new*
    encoder        u_label.encoder_*
    relabel        u_label.relabel_found*
    open_objects   u_label.open_objects*
    merge          u_label.merge_*
} {
    set worst_slack [expr {min($worst_slack, [worst $name "" [registers $pattern D]])}]
}
if {$worst_slack < 0} { error [format "LOOP FAIL worst slack %.1f ps" $worst_slack] }
puts [format "LOOP PASS worst slack %.1f ps" $worst_slack]
