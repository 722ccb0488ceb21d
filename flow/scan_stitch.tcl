source [file dirname [info script]]/setup.tcl
read_db $build/spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock pin back through clock gates and buffers to the clock port that feeds it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# DOMAINS
set flops [dict create clk_core {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} { error "SCAN [$inst getName] is clocked from '$port', which has no chain" }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Orders flops along bands of the given height, west to east in even bands and back in odd ones.
proc by_row {a b} {
    set first [lindex $a 0]
    set second [lindex $b 0]
    if {$first != $second} { return [expr {$first < $second ? -1 : 1}] }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}
proc snake {entries band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {int(floor($y / $band))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -command by_row $keyed] { lindex $item 2 }
}

# CHAINS
# The core flops are cut into vertical strips of equal count, one chain a strip; the APB flops form the last chain.
set core_sorted [lsort -real -index 1 [dict get $flops clk_core]]
set per_chain [expr {int(ceil(double([llength $core_sorted]) / $core_chains))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [snake [lrange $core_sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] 10.0]
}
lappend chains [snake [dict get $flops pclk] 10.0]

# STITCH
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}
set stale_nets {}
set index 0
foreach chain $chains {
    if {![llength $chain]} { error "SCAN chain $index has no flop" }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        lappend stale_nets $old
    }
    $scan_out connect $net
    puts "SCAN chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}

# The scan outputs were tied low in the netlist; tie cells left without a load go.
foreach net [lsort -unique $stale_nets] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}

# With the chains in place every scan input is driven, so no endpoint may stay untimed.
read_sdc $sdc_file
check_constraints

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
write_verilog $build/scan_stitch.v
