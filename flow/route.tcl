source [file dirname [info script]]/late_setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# GLOBAL ROUTE
# The route stops with an error if any overflow is left, which is the gate to detailed routing.
set_global_routing_layer_adjustment M1-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $build/congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
# Hold keeps 15 ps in hand, because the sign-off's extraction read the fast corner's hold about 7 ps below this
# stage's estimate on the first full run. A derivative may keep more (route_hold_margin).
estimate_parasitics -global_routing

# The port budgets were read before any wire was estimated, so their reference register no longer sits at the mean
# clock arrival that these wires give, as it does in the sign-off on the extracted ones. A derivative reads them
# again here (port_budgets_on_wires); the others keep the budgets that they were closed with.
if {[info exists port_budgets_on_wires] && $port_budgets_on_wires} {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
report_worst_slack -max
report_worst_slack -min
repair_design -case_ports

# The sign-off holds the scan enable tree to the slew limit too, and the case analysis on scan_en hides that tree's
# slews from this timer. Its first full run read six enable pins 10 ps over, so the repair runs once more with the case
# analysis lifted and a margin for the extraction.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : 15}]

# SCAN INPUT HOLD
# A derivative may keep more hold on the paths from the scan inputs to the first flops of their chains
# (route_scan_hold_margin). Buffers go in front of the flop's scan input, one at a time, until the path has it.
if {[info exists route_scan_hold_margin]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach port [get_ports scan_in*] {
        for {set added 0} {$added < 4} {incr added} {
            set path [find_timing_paths -from $port -path_delay min]
            if {[get_property $path slack] >= $route_scan_hold_margin} break
            set pin [get_property $path endpoint]
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name scan_hold \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            estimate_parasitics -global_routing
        }
        set path [find_timing_paths -from $port -path_delay min]
        puts [format "SCAN HOLD %s to %s: %.2f ps, %d buffers added" [get_full_name $port] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack] $added]
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format end -group_path_count 3
    report_checks -corner $corner -path_delay min -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# FILL
# The rows are filled with decaps before detailed routing, which then keeps its M1 wires clear of their M1 shapes.
# Plain fillers take the gaps that no decap fits. Every flavour is offered so that each gap can match the implant of
# its neighbours.
set fill_cells {}
foreach size {x10 x6 x4 x2 x1} {
    foreach flavour {L R SL} { lappend fill_cells DECAP${size}_ASAP7_75t_$flavour }
}
foreach size {"" xp5} {
    foreach flavour {L R SL} { lappend fill_cells FILLER${size}_ASAP7_75t_$flavour }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to find nothing. Any finding is repaired by metal
# jumpers, since the library has no diode, and the touched nets are routed again.
set antennas [check_antennas -report_file $build/antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $build/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/antenna.rpt]
}
puts "ANTENNA $antennas nets break the rules"

write_db $build/route.odb
write_def $build/route.def
