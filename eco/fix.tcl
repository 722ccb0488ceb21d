source flow/late_setup.tcl
read_db $::env(FIX_START)
set ::clock_tree_built 1
read_sdc $::env(FIX_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FIX_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instance {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [[ord::get_db_block] findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "FIX no instance $name"
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "FIX [$inst getName]/$pin is open" }
    return $net
}

# Follows a net back through the buffers that repair may have put in, to the cell that makes the signal.
proc source_cell {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "FIX net [$net getName] has no driver" }
        if {![regexp {^BUFx} [[$driver getMaster] getName]]} { return $driver }
        set net [pin_net $driver A]
    }
    error "FIX no end to the buffers before [$net getName]"
}

set start_state {}
foreach inst [$block getInsts] {
    dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# THE LOGIC TO CHANGE
# The offline level's next state is made by one AND-OR gate: offline AND request_seen, OR the synchronized reset.
# The fix puts (request_seen OR NOT offline_acknowledged) in place of request_seen at that gate.
set offline [instance {u_apb.core.offline$_SDFF_PP1_}]
set request_stage [instance {u_apb.core.request_sync.stage2$_DFF_P_}]
set offline_stage [instance {u_apb.core_state_sync.stage2[0]$_DFF_P_}]
set gate [source_cell [pin_net $offline D]]
if {![string match AO21x* [[$gate getMaster] getName]]} {
    error "FIX offline is made by [[$gate getMaster] getName], not an AND-OR gate"
}
set request_pin ""
foreach pin {A1 A2} {
    set inverter [source_cell [pin_net $gate $pin]]
    if {[string match INV* [[$inverter getMaster] getName]] &&
        [[pin_net $inverter A] getName] eq [[pin_net $request_stage QN] getName]} {
        set request_pin $pin
    }
}
if {$request_pin eq ""} { error "FIX request_seen does not reach [$gate getName] as expected" }
puts "FIX offline is made by [$gate getName] ([[$gate getMaster] getName]), request_seen on $request_pin"

# SPARES
# The nearest cluster that still has both plain flops, both inverters and a NAND gate unused, and the nearest other
# cluster with a plain flop and both inverters unused for the third stage.
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} { return 0 }
        }
    }
    return 1
}
lassign [$gate getLocation] gate_x gate_y
set best ""
set best_distance 1e12
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_dff0$} [$inst getName] -> cluster]} continue
    set kinds {dff0 dff1 inv0 inv1 nand0}
    set ready 1
    foreach kind $kinds {
        set member [$block findInst ${cluster}_$kind]
        if {$member eq "NULL" || ![unused $member]} { set ready 0 }
    }
    if {!$ready} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $gate_x, $y - $gate_y)}]
    if {$distance < $best_distance} {
        set best $cluster
        set best_distance $distance
    }
}
if {$best eq ""} { error "FIX no cluster has the spares the fix needs" }
set first [instance ${best}_dff0]
set second [instance ${best}_dff1]
set nand [instance ${best}_nand0]
lassign [$first getLocation] first_x first_y
set neighbour ""
set neighbour_distance 1e12
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_dff0$} [$inst getName] -> cluster] || $cluster eq $best} continue
    set ready 1
    foreach kind {dff0 inv0 inv1} {
        if {![unused [instance ${cluster}_$kind]]} { set ready 0 }
    }
    if {!$ready} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $first_x, $y - $first_y)}]
    if {$distance < $neighbour_distance} {
        set neighbour $inst
        set neighbour_distance $distance
    }
}
if {$neighbour eq ""} { error "FIX no second cluster has a plain flop unused" }
set third $neighbour
regexp {^(spare_c[0-9]+)_} [$third getName] -> neighbour_cluster
set input_inverter [instance ${best}_inv0]
set first_inverter [instance ${best}_inv1]
set second_inverter [instance ${neighbour_cluster}_inv0]
set output_inverter [instance ${neighbour_cluster}_inv1]
puts [format "FIX uses cluster %s, %.1f um from %s, and %s, %.1f um further" $best [expr {$best_distance / $dbu}] \
    [$gate getName] [$third getName] [expr {$neighbour_distance / $dbu}]]

# REWIRING
# The spare flops form the three-stage synchronizer of offline as pclk sees it, clocked from the leaf net that
# clocks the request synchronizer. Like the synchronizers of the base, each stage takes the inverse of the one
# before it through an inverter, so that every stage holds the value of its register in the RTL, as the proof of
# equivalence needs. The NAND of the acknowledgement with the request synchronizer's QN gives request_seen OR NOT
# acknowledged.
proc rewire {inst pin net} {
    upvar touched touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "FIX net $name exists" }
    return $net
}
# The spare gates are dont_touch, which also bars new connections. It is lifted for the rewiring and set again, so
# that later rounds leave the fix as it was proved.
set gates [list $input_inverter $first_inverter $second_inverter $output_inverter $nand]
foreach inst $gates { $inst setDoNotTouch 0 }
set clock_leaf [pin_net $request_stage CLK]

set first_d [new_net fix_offline_stage1_d]
set first_q [new_net fix_offline_stage1_n]
set second_d [new_net fix_offline_stage2_d]
set second_q [new_net fix_offline_stage2_n]
set third_d [new_net fix_offline_stage3_d]
set third_q [new_net fix_offline_stage3_n]
set acknowledged [new_net fix_offline_acknowledged]
set request_or [new_net fix_offline_release_n]

rewire $input_inverter A [pin_net $offline_stage QN]
rewire $input_inverter Y $first_d
rewire $first D $first_d
rewire $first CLK $clock_leaf
rewire $first QN $first_q
rewire $first_inverter A $first_q
rewire $first_inverter Y $second_d
rewire $second D $second_d
rewire $second CLK $clock_leaf
rewire $second QN $second_q
rewire $second_inverter A $second_q
rewire $second_inverter Y $third_d
rewire $third D $third_d
rewire $third CLK $clock_leaf
rewire $third QN $third_q
rewire $output_inverter A $third_q
rewire $output_inverter Y $acknowledged
rewire $nand A [pin_net $request_stage QN]
rewire $nand B $acknowledged
rewire $nand Y $request_or
rewire $gate $request_pin $request_or
foreach inst $gates { $inst setDoNotTouch 1 }

# The used spare flops keep their names in the layout. This list gives the register of the patched RTL that each
# stands for, so that the proof can pair them by name.
set names [open $build/registers.txt w]
puts $names "[$first getName] u_apb.core.offline_sync.stage1\$_DFF_P_"
puts $names "[$second getName] u_apb.core.offline_sync.stage2\$_DFF_P_"
puts $names "[$third getName] u_apb.core.offline_sync.g_third.stage3\$_DFF_P_"
close $names
foreach inst [concat [list $first $second $third] $gates] {
    puts "FIX [$inst getName] ([[$inst getMaster] getName]) now [join [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" ?
              "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" : [continue]}
    }] {, }]"
}

# ROUTING
# Only the touched nets lose their wires. Every cell, fill and tap keeps its place, so the change is in the metal
# and via layers alone.
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/congestion.rpt
detailed_route -output_drc $build/route_drc.rpt -verbose 1
puts "FIX rerouted [dict size $touched] nets: [lsort [dict keys $touched]]"

# BASE LAYERS
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_state $name] || [dict get $start_state $name] ne $now} { incr moved }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_state]} {
    error "FIX $moved cells differ from the start, the base layers changed"
}
puts "FIX every one of [dict size $start_state] cells is unchanged in master and place"

# CHECKS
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
set fill_cells {}
foreach size {"" xp5} {
    foreach flavour {L R SL} { lappend fill_cells FILLER${size}_ASAP7_75t_$flavour }
}
foreach size {x10 x6 x4 x2 x1} {
    foreach flavour {L R SL} { lappend fill_cells DECAP${size}_ASAP7_75t_$flavour }
}
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $build/final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format end -group_path_count 3
    report_checks -corner $corner -path_delay min -format end -group_path_count 3
    report_checks -corner $corner -path_delay min_max -through [$nand getName]/Y -format full_clock_expanded
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# CROSSING SKEW
# pclk raises the request at the edge at which its own view of offline rises. The acknowledgement takes one clk_core
# stage more than the request, which holds while the two crossings differ by less than a clk_core period less a
# metastability window. Both are held here to half the 800 MHz period at the slow corner.
proc arrival {endpoint} {
    with_output_to_variable text { report_checks -to $endpoint -path_delay max -corner slow -format full }
    if {![regexp {([-0-9.]+)\s+data arrival time} $text -> time]} { error "FIX no path reaches $endpoint" }
    return $time
}
set request_arrival [arrival [get_pins {u_apb.core.request_sync.stage1$_DFF_P_/D}]]
set acknowledge_arrival [arrival [get_pins [$first getName]/D]]
set skew [expr {abs($request_arrival - $acknowledge_arrival)}]
puts [format "FIX crossing arrivals: request %.1f ps, acknowledgement %.1f ps, skew %.1f ps (at most 625)" \
    $request_arrival $acknowledge_arrival $skew]
if {$skew > 625.0} { error "FIX the two crossings differ by more than half a clk_core period" }

# GDS
file delete $build/final.gds
exec klayout -zz -r flow/stream.py \
    -rd design=$build/final.def -rd gds=$build/final.gds -rd platform=$platform >@ stdout 2>@ stderr
if {![file exists $build/final.gds]} { error "GDS was not written" }

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FIX setup %.2f ps, hold %.2f ps on the extracted wires" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} { error "FIX timing misses" }
if {$markers} { error "FIX the router left $markers markers" }
