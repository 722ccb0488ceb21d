source [file dirname [info script]]/setup.tcl
read_db $::env(OMU_DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(OMU_SPEF)] && $::env(OMU_SPEF) ne ""} {
    read_spef $::env(OMU_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_name clk_core
set out_dir [expr {[info exists ::env(OMU_REPORT_DIR)] ? $::env(OMU_REPORT_DIR) : $build}]
file mkdir $out_dir

proc um {value} { expr {double($value) / $::dbu} }

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stats {values} {
    if {![llength $values]} { return [list 0 0.0 0.0 0.0 0.0] }
    set sorted [lsort -real $values]
    set total [tcl::mathop::+ 0.0 {*}$values]
    list [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

proc print_stats {tag label values} {
    lassign [stats $values] count low high mean spread
    puts [format "%s %-28s %6d pins  min %7.1f  max %7.1f  mean %7.1f  spread %6.1f ps" $tag $label $count $low $high $mean $spread]
}

proc find_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { set pin [sta::find_pin [string map [list [format %c 92] ""] $name]] }
    if {$pin eq "NULL" || $pin eq ""} { error "TREE the timer does not know $name" }
    return $pin
}

# Midway between early and late arrival at SS, as the port budgets take it.
proc arrival {name} {
    set pin [find_pin $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { error "TREE no arrival at $name" }
    expr {($early + $late) / 2.0}
}

proc plain {name} { string map [list [format %c 92] ""] $name }

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc unit_of {instance} {
    set instance [plain $instance]
    if {[regexp {^(g_lane)\[\d+\]} $instance -> lane]} { return "g_lane\[*\]" }
    if {[regexp {^(u_[A-Za-z0-9_]+?)[./]} $instance -> unit]} { return $unit }
    if {[regexp {^(u_[A-Za-z0-9_]+)$} $instance -> unit]} { return $unit }
    if {[string match memory_clock_buffer_* $instance]} { return tree }
    return top
}

# TREE WALK
# The level of a net counts the buffers between it and the port. Clock gates are walked through but not counted.
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "TREE no net on the $clock_name port" }
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
puts [format "TREE root %s at %.1f %.1f um" $clock_name $root_x $root_y]

set front [list [list [$port getNet] 0 "" 0.0 $root_x $root_y {}]]
set nets {}
set sinks {}
set gates {}
set buffer_masters [dict create]
set others {}
while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net level gate walked x y above
    set net_name [$net getName]
    if {[dict exists $nets $net_name]} continue
    set sink_count 0
    set cell_count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lassign [iterm_centre $iterm] load_x load_y
        set reach [expr {$walked + abs($load_x - $x) + abs($load_y - $y)}]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            incr cell_count
            dict incr buffer_masters $master
            set output [$inst findITerm Y]
            lassign [iterm_centre $output] out_x out_y
            lappend front [list [$output getNet] [expr {$level + 1}] $gate $reach $out_x $out_y [concat $above [list [$inst getName]]]]
        } elseif {[regexp {^ICG} $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            incr cell_count
            set output [$inst findITerm GCLK]
            lassign [iterm_centre $output] out_x out_y
            lappend gates [list [$inst getName] $master $level $net_name $load_x $load_y]
            lappend front [list [$output getNet] $level [$inst getName] $reach $out_x $out_y [concat $above [list [$inst getName]]]]
        } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
            incr sink_count
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
            lappend sinks [list [pin_name $iterm] $kind [unit_of [$inst getName]] $load_x $load_y $level $gate \
                $net_name $reach $above]
        } else {
            lappend others [pin_name $iterm]
        }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
    dict set nets $net_name [list $level $gate $sink_count $cell_count $length $x $y]
}
if {![llength $sinks]} { error "TREE $clock_name reaches no register" }
if {[llength $others]} { puts "TREE [llength $others] clock loads that are neither tree cell nor sink: [lrange $others 0 9]" }

# ARRIVALS
set mid {}
set early_late {}
foreach sink $sinks {
    set name [lindex $sink 0]
    set pin [find_pin $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { error "TREE no arrival at $name" }
    dict set mid $name [expr {($early + $late) / 2.0}]
    dict set early_late $name [list $early $late]
}

proc sink_arrivals {filter} {
    set values {}
    foreach sink $::sinks {
        if {[apply $filter $sink]} { lappend values [dict get $::mid [lindex $sink 0]] }
    }
    return $values
}

# TREE SIZE
set leaf_fanouts {}
set trunk_length 0.0
set leaf_length 0.0
set max_level 0
dict for {name record} $nets {
    lassign $record level gate sink_count cell_count length
    if {$sink_count > 0} {
        lappend leaf_fanouts [expr {$sink_count + $cell_count}]
        set leaf_length [expr {$leaf_length + $length}]
    } else {
        set trunk_length [expr {$trunk_length + $length}]
    }
    set max_level [expr {max($max_level, $level)}]
}
set buffer_total [tcl::mathop::+ 0 {*}[dict values $buffer_masters]]
puts [format "TREE %d nets, %d buffers and inverters, %d clock gates, %d buffer levels at most" \
    [dict size $nets] $buffer_total [llength $gates] $max_level]
dict for {master count} $buffer_masters { puts [format "TREE cell %-22s %5d" $master $count] }
lassign [stats $leaf_fanouts] count low high mean
puts [format "TREE %d leaf nets, fanout %d to %d, mean %.1f" $count [expr {int($low)}] [expr {int($high)}] $mean]
foreach {from to} {1 4 5 8 9 12 13 16 17 20 21 24 25 32 33 1000} {
    set hits 0
    foreach fanout $leaf_fanouts { if {$fanout >= $from && $fanout <= $to} { incr hits } }
    puts [format "TREE leaf fanout %3d to %4d: %5d nets" $from $to $hits]
}
puts [format "TREE wire %.0f um routed (trunk %.0f um, leaf nets %.0f um)" [expr {$trunk_length + $leaf_length}] \
    $trunk_length $leaf_length]
set registers [sink_arrivals {sink {expr {[lindex $sink 1] eq "register"}}}]
set macros [sink_arrivals {sink {expr {[lindex $sink 1] eq "macro"}}}]
puts [format "TREE %d register clock pins, %d macro clock pins" [llength $registers] [llength $macros]]
if {![llength $macros]} { error "TREE no macro clock pin on $clock_name" }

# ALL SINKS
print_stats ARRIVAL "registers" $registers
print_stats ARRIVAL "macros" $macros
print_stats ARRIVAL "all sinks" [concat $registers $macros]
set late_values {}
foreach sink $sinks {
    if {[lindex $sink 1] eq "register"} { lappend late_values [lindex [dict get $early_late [lindex $sink 0]] 1] }
}
print_stats ARRIVAL "registers, late" $late_values

lassign [stats $registers] count low high
set bin 5.0
set first [expr {floor($low / $bin) * $bin}]
for {set edge $first} {$edge <= $high} {set edge [expr {$edge + $bin}]} {
    set hits 0
    set macro_hits 0
    foreach value $registers { if {$value >= $edge && $value < $edge + $bin} { incr hits } }
    foreach value $macros { if {$value >= $edge && $value < $edge + $bin} { incr macro_hits } }
    puts [format "HISTOGRAM %6.1f to %6.1f ps  %6d registers  %3d macros  %s" $edge [expr {$edge + $bin}] $hits $macro_hits \
        [string repeat # [expr {int(ceil($hits / 50.0))}]]]
}
set outside {}
foreach value $macros { if {$value < $first || $value > $high + $bin} { lappend outside [format %.1f $value] } }
if {[llength $outside]} { puts "HISTOGRAM macros outside the register range: $outside" }

# SPLITS
print_stats SPLIT "free registers" [sink_arrivals {sink {expr {[lindex $sink 1] eq "register" && [lindex $sink 6] eq ""}}}]
print_stats SPLIT "gated registers" [sink_arrivals {sink {expr {[lindex $sink 1] eq "register" && [lindex $sink 6] ne ""}}}]
foreach level [lsort -integer -unique [lmap sink $sinks { lindex $sink 5 }]] {
    foreach kind {register macro} {
        set values [sink_arrivals "sink {expr {\[lindex \$sink 1\] eq \"$kind\" && \[lindex \$sink 5\] == $level}}"]
        if {[llength $values]} { print_stats SPLIT "${kind}s at level $level" $values }
    }
}

set units {u_label u_feature u_result_buf g_lane[*] u_calib u_centroid u_record_out u_pixel_in u_apb}
set known [lsort -unique [lmap sink $sinks { lindex $sink 2 }]]
foreach unit $known { if {$unit ni $units} { lappend units $unit } }
foreach unit $units {
    set values [sink_arrivals "sink {expr {\[lindex \$sink 1\] eq \"register\" && \[lindex \$sink 2\] eq \"$unit\"}}"]
    set unit_macros [sink_arrivals "sink {expr {\[lindex \$sink 1\] eq \"macro\" && \[lindex \$sink 2\] eq \"$unit\"}}"]
    if {![llength $values] && ![llength $unit_macros]} { error "TREE unit $unit has no clk_core sink" }
    print_stats UNIT "$unit registers" $values
    if {[llength $unit_macros]} { print_stats UNIT "$unit macros" $unit_macros }
}

# REGIONS
set grid 25.0
set cells [dict create]
foreach sink $sinks {
    lassign $sink name kind unit x y
    set key [format "%03d,%03d" [expr {int($x / $grid) * 25}] [expr {int($y / $grid) * 25}]]
    dict lappend cells $key [dict get $mid $name]
}
foreach key [lsort [dict keys $cells]] {
    lassign [stats [dict get $cells $key]] count low high mean spread
    puts [format "GRID x %s y %s um  %5d sinks  min %7.1f  max %7.1f  mean %7.1f" {*}[split $key ,] $count $low $high $mean]
}

# Regions are optional, as name:x1,y1,x2,y2 in OMU_REGIONS.
set region_list [expr {[info exists ::env(OMU_REGIONS)] ? $::env(OMU_REGIONS) : ""}]
set regions {}
foreach region $region_list {
    lassign [split $region :] region_name box
    lappend regions $region_name [split $box ,]
}
proc region_of {x y} {
    foreach {name box} $::regions {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return $name }
    }
    return elsewhere
}
foreach {name box} [concat $regions elsewhere {{}}] {
    set values [sink_arrivals "sink {expr {\[region_of \[lindex \$sink 3\] \[lindex \$sink 4\]\] eq \"$name\"}}"]
    if {![llength $values]} continue
    print_stats REGION $name $values
}

# UPPER TREE
set gate_names [lmap gate $gates { lindex $gate 0 }]
set below [dict create]
foreach name $gate_names { dict set below $name {} }
foreach sink $sinks {
    if {[lindex $sink 1] ne "register"} continue
    set index 0
    foreach cell [lindex $sink 9] {
        if {$index < 4 || $cell in $gate_names} { dict lappend below $cell [dict get $mid [lindex $sink 0]] }
        incr index
    }
}
dict for {cell values} $below {
    set inst [$block findInst $cell]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [iterm_centre $output] x y
    lassign [stats $values] count low high mean
    puts [format "BRANCH %-40s %-6s at %6.1f %6.1f um  out %6.1f ps  %2d loads %6.1f um  %5d registers %6.1f to %6.1f mean %6.1f" \
        $cell [regsub {_ASAP7_75t_.*} $master ""] $x $y [arrival [pin_name $output]] $loads [lindex [dict get $nets [$net getName]] 4] \
        $count $low $high $mean]
}

# MEMORY CLOCK BUFFERS
foreach sink $sinks {
    lassign $sink name kind unit x y level gate leaf
    if {$kind ne "macro"} continue
    set buffer [[[$block findNet $leaf] getFirstOutput] getInst]
    set feed [[$buffer findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} { error "TREE $leaf has no driver above it" }
    lassign [iterm_centre $driver] driver_x driver_y
    lassign [iterm_centre [$buffer findITerm A]] buffer_x buffer_y
    set under 0
    foreach other $sinks {
        if {[lindex $other 1] eq "register" && [[$driver getInst] getName] in [lindex $other 9]} { incr under }
    }
    lassign [dict get $nets [$feed getName]] feed_level feed_gate feed_sinks feed_cells feed_wire
    puts [format "MEMORY %-52s %6.1f ps  %s fed from %s (level %d, %d loads, %.1f um wire, %d registers below), %.1f um from it, %.1f um to the pin" \
        [plain $name] [dict get $mid $name] [$buffer getName] [[$driver getInst] getName] $feed_level \
        [expr {[llength [$feed getITerms]] - 1}] $feed_wire $under \
        [expr {abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y)}] [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
}

# CLOCK GATES
set behind [dict create]
foreach sink $sinks {
    set gate [lindex $sink 6]
    if {$gate ne ""} { dict lappend behind $gate [dict get $mid [lindex $sink 0]] }
}
set free [sink_arrivals {sink {expr {[lindex $sink 6] eq ""}}}]
lassign [stats $free] free_count free_low free_high free_mean
foreach gate $gates {
    lassign $gate name master level feed x y
    set at_clock [arrival $name/CLK]
    set at_output [arrival $name/GCLK]
    set values [expr {[dict exists $behind $name] ? [dict get $behind $name] : {}}]
    lassign [stats $values] count low high mean
    puts [format "GATE %-40s %-18s level %2d at %6.1f %6.1f um  CLK %6.1f  GCLK %6.1f  %4d sinks %6.1f to %6.1f mean %6.1f (free mean %.1f)" \
        $name $master $level $x $y $at_clock $at_output $count $low $high $mean $free_mean]
}

# PORT PATH REGISTERS
# The shift enable is held by case analysis and the resets only reach their synchronizers, so neither port counts.
proc matching_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} { error "TREE no port matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}
set input_ports [matching_ports {pix_* col_* rec_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set output_ports [matching_ports {pt_* rec_valid rec_last rec_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set port_registers [dict create]
foreach port $input_ports {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} { error "TREE input [get_full_name $port] starts no timed path" }
    foreach path $paths {
        set cell [plain [file dirname [get_full_name [get_property $path endpoint]]]]
        dict lappend port_registers $cell "in:[get_full_name $port]"
    }
}
foreach port $output_ports {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
        -unique_paths_to_endpoint]
    if {![llength $paths]} { error "TREE output [get_full_name $port] ends no timed path" }
    foreach path $paths {
        set cell [plain [file dirname [get_full_name [get_property $path startpoint]]]]
        dict lappend port_registers $cell "out:[get_full_name $port]"
    }
}
dict for {cell ports} $port_registers { dict set port_registers $cell [lsort -unique $ports] }

set sink_of [dict create]
foreach sink $sinks { dict set sink_of [plain [file dirname [lindex $sink 0]]] $sink }
set port_sinks {}
dict for {cell ports} $port_registers {
    set cell [plain $cell]
    if {![dict exists $sink_of $cell]} { puts "PORT $cell is not on the $clock_name tree"; continue }
    set sink [dict get $sink_of $cell]
    if {[lindex $sink 1] eq "macro"} {
        puts [format "PORT macro %s %.1f ps, left out" [lindex $sink 0] [dict get $mid [lindex $sink 0]]]
        continue
    }
    lappend port_sinks $sink
}
set all_register_mean [lindex [stats $registers] 3]
set port_values [lmap sink $port_sinks { dict get $mid [lindex $sink 0] }]
lassign [stats $port_values] count low high port_mean spread
puts [format "PORT %d registers on port paths, %.1f to %.1f ps, mean %.1f, spread %.1f ps" $count $low $high $port_mean $spread]
puts [format "PORT against their own mean: %+.1f / %+.1f ps; against the mean of every register (%.1f ps): %+.1f / %+.1f ps" \
    [expr {$low - $port_mean}] [expr {$high - $port_mean}] $all_register_mean [expr {$low - $all_register_mean}] \
    [expr {$high - $all_register_mean}]]
set period [get_property [get_clocks $clock_name] period]
lassign [stats $registers] count low high
puts [format "FIGURE clock skew %.1f ps, port skew %.1f ps, bound %.1f ps (5%% of %.1f ps)" [expr {$high - $low}] \
    [expr {max($all_register_mean - [lindex [lsort -real $port_values] 0], [lindex [lsort -real $port_values] end] - $all_register_mean)}] \
    [expr {0.05 * $period}] $period]
foreach unit [lsort -unique [lmap sink $port_sinks { lindex $sink 2 }]] {
    print_stats PORT "$unit" [lmap sink $port_sinks { if {[lindex $sink 2] ne $unit} continue; dict get $mid [lindex $sink 0] }]
}
foreach {name box} [concat $regions elsewhere {{}}] {
    set values [lmap sink $port_sinks {
        if {[region_of [lindex $sink 3] [lindex $sink 4]] ne $name} continue
        dict get $mid [lindex $sink 0]
    }]
    if {[llength $values]} { print_stats PORT "region $name" $values }
}
foreach {label filter} {free {expr {[lindex $sink 6] eq ""}} gated {expr {[lindex $sink 6] ne ""}}} {
    print_stats PORT $label [lmap sink $port_sinks { if {![eval $filter]} continue; dict get $mid [lindex $sink 0] }]
}

proc chain {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set steps {}
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lassign [iterm_centre $driver] x y
        set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        lappend steps [format "%s(%s %.0f,%.0f %.1f)" [$inst getName] [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] ""] \
            $x $y [arrival [pin_name $driver]]]
        set net [[$inst findITerm $input] getNet]
    }
    join [lreverse $steps] " > "
}

proc describe {tag sink} {
    lassign $sink name kind unit x y level gate leaf reach
    lassign [dict get $::nets $leaf] leaf_level leaf_gate sink_count cell_count length driver_x driver_y
    puts [format "%s %7.1f ps %-50s %-12s at %6.1f %6.1f um  level %d  gate %s  leaf %s (%d sinks, %.1f um wire, %.1f um from driver)  walked %.0f um" \
        $tag [dict get $::mid $name] $name $unit $x $y $level [expr {$gate eq "" ? "none" : $gate}] $leaf $sink_count $length \
        [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $reach]
    puts "$tag     chain [chain $name]"
}

set ranked [lsort -real -index 0 [lmap sink $port_sinks { list [dict get $mid [lindex $sink 0]] $sink }]]
foreach entry [lrange $ranked 0 9] { describe "PORT EARLY" [lindex $entry 1] }
foreach entry [lreverse [lrange $ranked end-9 end]] { describe "PORT LATE" [lindex $entry 1] }

# EXTREMES OF EVERY SINK
set ranked [lsort -real -index 0 [lmap sink $sinks { list [dict get $mid [lindex $sink 0]] $sink }]]
foreach entry [lrange $ranked 0 9] { describe "EARLY" [lindex $entry 1] }
foreach entry [lreverse [lrange $ranked end-9 end]] { describe "LATE" [lindex $entry 1] }

# SKEW BETWEEN REGISTERS WITH A PATH
# Each endpoint's worst setup path between two clk_core sinks; skew is the capture arrival less the launch arrival.
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set launch [plain [get_full_name [get_property $path startpoint]]]
    set capture [plain [file dirname [get_full_name [get_property $path endpoint]]]]
    set launch_sink [expr {[dict exists $sink_of [file dirname $launch]] ? [dict get $sink_of [file dirname $launch]] : ""}]
    if {$launch_sink eq "" || ![dict exists $sink_of $capture]} continue
    set capture_sink [dict get $sink_of $capture]
    lappend pairs [list [expr {[dict get $mid [lindex $capture_sink 0]] - [dict get $mid [lindex $launch_sink 0]]}] \
        [lindex $launch_sink 0] [lindex $capture_sink 0] [get_property $path slack]]
}
if {![llength $pairs]} { error "TREE no path between two $clock_name sinks" }
set unique [dict create]
foreach pair $pairs { if {![dict exists $unique [lrange $pair 1 2]]} { dict set unique [lrange $pair 1 2] $pair } }
set pairs [lsort -real -index 0 [dict values $unique]]
puts [format "PAIRS %d pairs of clk_core sinks with a path" [llength $pairs]]
set flops [lmap pair $pairs {
    if {[lindex [dict get $sink_of [plain [file dirname [lindex $pair 1]]]] 1] ne "register"} continue
    if {[lindex [dict get $sink_of [plain [file dirname [lindex $pair 2]]]] 1] ne "register"} continue
    set pair
}]
foreach {tag list} [list "PAIR any" $pairs "PAIR registers" $flops] {
    foreach pair [concat [lrange $list 0 4] [lreverse [lrange $list end-4 end]]] {
        lassign $pair skew launch capture slack
        puts [format "%s skew %+6.1f ps  slack %7.1f ps  %s to %s" $tag $skew $slack [plain $launch] [plain $capture]]
    }
}
report_clock_skew -clock $clock_name -setup -digits 1
report_clock_skew -clock $clock_name -hold -digits 1

# SINK TABLE
set table [open $out_dir/tree_sinks.csv w]
puts $table "pin,kind,unit,x_um,y_um,level,gate,leaf,leaf_sinks,leaf_wire_um,walked_um,early_ps,late_ps,mid_ps,port"
foreach sink $sinks {
    lassign $sink name kind unit x y level gate leaf reach
    lassign [dict get $nets $leaf] leaf_level leaf_gate sink_count cell_count length
    lassign [dict get $early_late $name] early late
    set cell [plain [file dirname $name]]
    set on_port [expr {[dict exists $port_registers $cell] ? [join [dict get $port_registers $cell] " "] : ""}]
    puts $table [join [list $name $kind $unit [format %.2f $x] [format %.2f $y] $level $gate $leaf $sink_count \
        [format %.1f $length] [format %.1f $reach] [format %.2f $early] [format %.2f $late] \
        [format %.2f [dict get $mid $name]] "\"$on_port\""] ,]
}
close $table
set table [open $out_dir/tree_nets.csv w]
puts $table "net,level,gate,sinks,cells,wire_um,driver_x_um,driver_y_um"
dict for {name record} $nets { puts $table [join [concat [list $name] $record] ,] }
close $table
puts "TREE tables in $out_dir"

# MEMORY BUFFERS TAKEN OFF
# A what-if on an unrouted database only, because extracted parasitics would not follow the change. Nothing is written.
if {[info exists ::env(OMU_WITHOUT_MEMORY_BUFFERS)] && $::env(OMU_WITHOUT_MEMORY_BUFFERS)} {
    if {[info exists ::env(OMU_SPEF)] && $::env(OMU_SPEF) ne ""} { error "TREE the what-if needs estimated wires, not OMU_SPEF" }
    foreach sink $sinks {
        if {[lindex $sink 1] ne "macro"} continue
        set buffer [[[$block findNet [lindex $sink 7]] getFirstOutput] getInst]
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
    }
    estimate_parasitics -placement
    set values {}
    foreach sink $sinks {
        if {[lindex $sink 1] eq "register"} { lappend values [arrival [lindex $sink 0]] }
    }
    lassign [stats $values] count low high mean
    set port_values [lsort -real [lmap sink $port_sinks { arrival [lindex $sink 0] }]]
    puts [format "WITHOUT memory buffers: registers %.1f to %.1f ps, mean %.1f, clock skew %.1f ps, port registers %.1f to %.1f ps, port skew %.1f ps" \
        $low $high $mean [expr {$high - $low}] [lindex $port_values 0] [lindex $port_values end] \
        [expr {max($mean - [lindex $port_values 0], [lindex $port_values end] - $mean)}]]
}
