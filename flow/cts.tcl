source [file dirname [info script]]/late_setup.tcl
read_db $::env(OMU_START)
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port that switches gets a buffer of its own, placed at the core edge beside its pin. Clock ports get their
# tree below, and scan_en is held by case analysis and already drives a buffer tree.
set unplaced {}
buffer_ports -inputs -outputs
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
        set pin [[lindex [$net getBTerms] 0] getBBox]
        set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        break
    }
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
if {[llength $unplaced]} { error "PORTS [llength $unplaced] buffers found no port: [lrange $unplaced 0 9]" }
detailed_placement

# CLOCK WIRES
# The tree is priced with the resistance of M5, where its long runs go, and not with the platform's average of
# 51 ohm/um, which makes the builder buffer far too often.
set_wire_rc -clock -layer M5
create_ndr -name clock_trunk -width *2 -spacing *2

# MEMORY CLOCK PINS
# The tree builder puts every memory on a separate tree that it clocks well before the registers around it. The
# memory clock pins are taken off the clock before the tree and get their own leaf buffer after it, next to the
# registers that talk to them.
set memory_clocks {}
foreach port {clk_core pclk} {
    foreach iterm [[$block findNet $port] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        lappend memory_clocks $iterm
        $iterm disconnect
    }
}
puts "MEMORY [llength $memory_clocks] clock pins taken off the tree"

# TREES
# Skew is bounded, or the builder spends it on setup and leaves hold to repair. The clock gates stay in the tree and
# their branches are balanced against the free ones.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr none -no_gate_clones

# A clock of ten registers or fewer can be left without a tree, so a port that still drives registers gets one
# buffer by hand.
foreach port {clk_core pclk} {
    foreach iterm [[$block findNet $port] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $port -buffer_name ${port}_root_buffer -net_name ${port}_root
            break
        }
    }
}

# Nets of a clock tree, from the port down through buffers, inverters and clock gates.
proc tree_nets {port} {
    set block [ord::get_db_block]
    set nets {}
    set front [list [$block findNet $port]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
            }
        }
    }
    return $nets
}

# Counts the registers and memories on a net, and the cells of the tree that it feeds.
proc net_loads {net} {
    set sinks 0
    set cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} { incr cells } else { incr sinks }
    }
    list $sinks $cells
}

# Follows a clock net up through buffers and inverters; returns 1 if a clock gate lies on the way to the port.
proc behind_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return 1 }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}

# Registers within two cells of a memory's signal pins, in both directions.
proc neighbours {memory} {
    set found {}
    set front {}
    foreach iterm [$memory getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        lappend front [$iterm getNet]
    }
    for {set level 0} {$level < 3 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {[llength [$net getITerms]] > 64} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} { dict set found $inst 1; continue }
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} { lappend next [$other getNet] }
                }
            }
        }
        set front [lsort -unique $next]
    }
    dict keys $found
}

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each memory clock pin gets a copy of a free leaf buffer of its neighbours, beside it and fed from the same net, so
# that it sees the latency of those registers. Of the neighbours' leaves the nearest serves; where the neighbours are
# all behind clock gates, the nearest free leaf.
set free_leaves {}
foreach net [tree_nets clk_core] {
    lassign [net_loads $net] sinks cells
    if {$sinks == 0 || [behind_gate $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend free_leaves [$driver getInst]
}
puts "MEMORY [llength $free_leaves] free leaf buffers to choose from"

set index 0
set memory_neighbours {}
set memory_buffers {}
foreach iterm $memory_clocks {
    set memory [$iterm getInst]
    lassign [centre $iterm] pin_x pin_y
    set votes [dict create]
    set registers [neighbours $memory]
    lappend memory_neighbours $iterm $registers
    foreach register $registers {
        set clock [[$register findITerm CLK] getNet]
        if {$clock eq "NULL"} continue
        set driver [$clock getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {$leaf in $free_leaves} { dict incr votes $leaf }
    }
    set candidates [expr {[dict size $votes] ? [dict keys $votes] : $free_leaves}]
    set chosen ""
    set best 1e30
    foreach leaf $candidates {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} { set best $distance; set chosen $leaf }
    }
    set feed [[$chosen findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] memory_clock_buffer_$index]
    set net [odb::dbNet_create $block memory_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$chosen getLocation] x y
    $buffer setLocation $x [expr {$y + round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend memory_buffers $iterm $buffer
    puts [format "MEMORY %s/%s from %s, %.1f um away (%d neighbour leaves)" [$memory getName] [[$iterm getMTerm] getName] \
        [$chosen getName] [expr {$best / $dbu}] [dict size $votes]]
    incr index
}
# MEMORY LATENCY
# A memory far from its neighbours' leaves comes out late through the long wire. Its buffer is then fed from one
# level higher in the tree, a level at a time, until it is within 20 ps of the mean latency of its neighbours. The
# placement estimate prices these single-sink wires up to 190 ps slower than the extraction after routing, so a grade
# may leave the buffers on their leaves (memory_latency_passes 0).
proc latency {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
proc mean_latency {registers} {
    set sum 0.0
    foreach register $registers { set sum [expr {$sum + [latency [$register findITerm CLK]]}] }
    expr {[llength $registers] ? $sum / [llength $registers] : 0.0}
}
set_propagated_clock [all_clocks]
set memory_latency_passes [expr {[info exists memory_latency_passes] ? $memory_latency_passes : 4}]
for {set pass 0} {$pass < $memory_latency_passes} {incr pass} {
    estimate_parasitics -placement
    set moved 0
    foreach {iterm registers} $memory_neighbours {buffer_iterm buffer} $memory_buffers {
        set late [expr {[latency $iterm] - [mean_latency $registers]}]
        if {$late < 20.0} continue
        set feed [[$buffer findITerm A] getNet]
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[llength [$upper getBTerms]]} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper
        incr moved
    }
    if {$moved == 0} break
}
estimate_parasitics -placement
foreach {iterm registers} $memory_neighbours {
    puts [format "LATENCY %s/%s %.1f ps, %d neighbours at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [latency $iterm] [llength $registers] [mean_latency $registers]]
}

global_connect
detailed_placement

# TRUNK RULE
# Nets of the tree that drive no register or memory get double width and spacing.
set trunks 0
foreach port {clk_core pclk} {
    foreach net [tree_nets $port] {
        lassign [net_loads $net] sinks cells
        if {$sinks > 0 || $cells == 0} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "TRUNK $trunks nets on the double rule"

# PORT BUDGETS
# The budgets follow the built tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# REPAIR
# The nets under case analysis (scan_en and its buffer tree) are repaired too, because the sign-off holds them to the
# slew limit. Hold is repaired with a margin at both corners because the memory inputs need about 50 ps and the routed wires
# move the short paths by a few picoseconds.
repair_design -case_ports
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose

# CHECKS
check_supplies
check_macros
check_timed

# REPORTS
estimate_parasitics -placement
report_clock_skew
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format end -group_path_count 3
    report_checks -corner $corner -path_delay min -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -fields {fanout}

write_db $build/cts.odb
write_def $build/cts.def
