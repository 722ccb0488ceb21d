# Worst setup slack at the slow corner by group of endpoints, for the run records. OMU_DATABASE names the database,
# OMU_SPEF its extraction if it has one (else wires are estimated from the placement), OMU_SDC the constraints.
source [file dirname [info script]]/setup.tcl
read_db $::env(OMU_DATABASE)
if {[info exists ::env(OMU_TREE)] && $::env(OMU_TREE)} { set ::clock_tree_built 1 }
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(OMU_TREE)] && $::env(OMU_TREE)} { set_propagated_clock [all_clocks] }
if {[info exists ::env(OMU_SPEF)] && $::env(OMU_SPEF) ne ""} {
    read_spef $::env(OMU_SPEF)
} else {
    estimate_parasitics -placement
}

# GROUPS
# Each group is a set of endpoint pins or ports. A pin falls in the first group that matches it.
set groups {
    scan_out          {port scan_out*}
    state_bank_wd_in  {pin *state_bank.macro/wd_in*}
    state_bank_other  {pin *state_bank.macro/*}
    result_bank       {pin *result*macro/*}
    pt_ports          {port pt_*}
    rec_ports         {port rec_*}
    feature_stage     {pin u_feature.stage*/D}
    feature_other     {pin u_feature.*}
    centroid          {pin u_centroid.*}
    label             {pin u_label.*}
    calib             {pin u_calib.*}
    peak_lane         {pin g_lane*}
    record_out        {pin u_record_out.*}
    other             {pin */D}
}
set seen [dict create]
set worst_ends {}
puts [format "GROUP %-18s %8s %6s %s" group slack ends worst]
foreach {group pattern} $groups {
    lassign $pattern kind glob
    if {$kind eq "port"} {
        set ends [get_ports -quiet $glob]
    } else {
        set ends {}
        foreach pin [get_pins -quiet -hierarchical $glob] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
            if {[regexp {/(CLK|clk|SE|SI)$} [get_full_name $pin]]} continue
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            lappend ends $pin
        }
    }
    set worst ""
    set worst_name -
    set count 0
    foreach end $ends {
        set name [get_full_name $end]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set slack [get_property $end slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
        incr count
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_name $name; set worst_end $end }
    }
    if {$worst eq ""} {
        puts [format "GROUP %-18s %8s %6d -" $group none $count]
    } else {
        puts [format "GROUP %-18s %8.1f %6d %s" $group $worst $count $worst_name]
        lappend worst_ends $group $worst_end
    }
}

# THRESHOLDS
# The flavours of the cells on the worst path of each group.
foreach {group end} $worst_ends {
    set path [lindex [find_timing_paths -to $end -path_delay max] 0]
    if {$path eq ""} { set path [lindex [find_timing_paths -from $end -path_delay max] 0] }
    if {$path eq ""} { error "VT no path at the worst end of $group" }
    set flavours [dict create L 0 R 0 SL 0]
    set seen_cells [dict create]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [dict exists $seen_cells [get_full_name $cell]]} continue
        dict set seen_cells [get_full_name $cell] 1
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    puts [format "VT %-18s %3d cells: LVT %3d, RVT %3d, SLVT %3d" $group [dict size $seen_cells] \
        [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
}
# INPUTS
# Worst setup slack of the paths that start at each group of input ports.
foreach {group glob} {pix_inputs pix_* col_inputs col_* apb_inputs apb_* rec_ready rec_ready scan_inputs scan_*} {
    set paths [find_timing_paths -from [get_ports $glob] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "INPUT %-18s %8s" $group none]
        continue
    }
    set path [lindex $paths 0]
    puts [format "INPUT %-18s %8.1f %s" $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

report_worst_slack -max
report_tns
