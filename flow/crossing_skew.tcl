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

# The constraints bound each crossing from its launching clock pin, so a path report leaves out the clock
# latencies. Each crossing's arrival is therefore taken against the clk_core edge at its first stage: the launch
# flop's clock arrival, plus the path, less the first stage's clock arrival (each midway between early and late).
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "SKEW no clock arrival at $pin" }
    expr {($early + $late) / 2}
}
proc crossing {stage corner} {
    set endpoint [get_pins $stage/D]
    with_output_to_variable text { report_checks -to $endpoint -path_delay max -corner $corner -format full }
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {([-0-9.]+)\s+data arrival time} $text -> path]} {
        error "SKEW no path reaches $stage"
    }
    set launch [clock_arrival [get_pins $start/CLK] $corner]
    set capture [clock_arrival [get_pins $stage/CLK] $corner]
    list [expr {$launch + $path - $capture}] $start $launch $path $capture
}

set period [get_property [get_clocks clk_core] period]
set bound [expr {$period / 2}]
set failed 0
foreach corner {slow fast} {
    set request [crossing {u_apb.core.request_sync.stage1$_DFF_P_} $corner]
    set acknowledge [crossing {u_apb.core.offline_sync.stage1$_DFF_P_} $corner]
    foreach name {request acknowledgement} values [list $request $acknowledge] {
        lassign $values arrival start launch path capture
        puts [format "SKEW %s %s from %s: launch clock %.1f + path %.1f - capture clock %.1f = %.1f ps" \
            $corner $name $start $launch $path $capture $arrival]
    }
    set skew [expr {abs([lindex $request 0] - [lindex $acknowledge 0])}]
    puts [format "SKEW %s skew %.1f ps (at most %.1f)" $corner $skew $bound]
    if {$skew >= $bound} { incr failed }
}
if {$failed} { error "SKEW the two crossings differ by half a clk_core period or more" }
puts "SKEW PASS"
