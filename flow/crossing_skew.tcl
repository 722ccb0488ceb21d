# The two crossings of the APB handshake into clk_core, measured on a routed layout: the request from pclk and the
# acknowledgement of the core's reset on its way back. The acknowledgement passes one clk_core stage more than the
# request, which holds while the two arrive within a clk_core period less a metastability window; the layout is
# held to half the period at each corner.
source [file dirname [info script]]/late_setup.tcl
read_db $::env(OMU_DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OMU_SPEF)
}

# A bad copy for the check's own test: the acknowledgement's last net carries a heavy load, as a long detour would.
if {[info exists ::env(OMU_CORRUPT)] && $::env(OMU_CORRUPT)} {
    set_load 400 [get_nets -of_objects [get_pins {u_apb.core.offline_sync.stage1$_DFF_P_/D}]]
    puts "SKEW corrupt copy: 400 fF on the acknowledgement's last net"
}

proc arrival {endpoint corner} {
    with_output_to_variable text { report_checks -to $endpoint -path_delay max -corner $corner -format full }
    if {![regexp {([-0-9.]+)\s+data arrival time} $text -> time]} { error "SKEW no path reaches $endpoint" }
    return $time
}

set period [get_property [get_clocks clk_core] period]
set bound [expr {$period / 2}]
set failed 0
foreach corner {slow fast} {
    set request [arrival [get_pins {u_apb.core.request_sync.stage1$_DFF_P_/D}] $corner]
    set acknowledge [arrival [get_pins {u_apb.core.offline_sync.stage1$_DFF_P_/D}] $corner]
    set skew [expr {abs($request - $acknowledge)}]
    puts [format "SKEW %s request %.1f ps, acknowledgement %.1f ps, skew %.1f ps (at most %.1f)" \
        $corner $request $acknowledge $skew $bound]
    if {$skew >= $bound} { incr failed }
}
if {$failed} { error "SKEW the two crossings differ by half a clk_core period or more" }
puts "SKEW PASS"
