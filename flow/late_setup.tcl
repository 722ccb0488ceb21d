set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(OMU_BUILD)
set_thread_count [expr {[info exists ::env(OMU_THREADS)] ? $::env(OMU_THREADS) : 8}]
source [file dirname [info script]]/settings.tcl
# A speed grade names its own constraints and the settings that it changes.
set sdc_file [expr {[info exists ::env(OMU_SDC)] ? $::env(OMU_SDC) : "constraints/func.sdc"}]
if {[info exists ::env(OMU_SETTINGS)] && $::env(OMU_SETTINGS) ne ""} { source $::env(OMU_SETTINGS) }
source [file dirname [info script]]/checks.tcl

set memories {fakeram_256x64 fakeram7_2048x39 fakeram7_256x256 fakeregfile_64x64}

# TIMING VIEWS (slow and fast corners)
# Setup is repaired at the slow corner and hold at both. The memories have a typical view only, which both corners
# read. Where a kit folder holds two releases of one library, the older one is taken, as synthesis took it.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]] 0]
            read_liberty -corner $corner $library
        }
    }
    foreach memory $memories {
        read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
    }
}

# Stops the stage on any endpoint that no constraint reaches. Once the port budgets follow the tree, an input port
# that drives nothing (apb_paddr[1:0], which the APB unit ignores) is listed as well. Such a port has no path to
# time, so it alone is let through, and it is named in the log. So are the clock pins of spare flops that are still
# held on their cluster's tie cell.
proc check_timed {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops }
    set faults {}
    set held 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
        if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} continue
        if {[held_spare_clock $line]} {
            incr held
            continue
        }
        set name [string trim $line]
        set port [get_ports -quiet $name]
        if {[string match " *" $line] && [llength $port] && [get_property $port direction] eq "input"} {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
                puts "CHECK input $name drives nothing and has no path to time"
                continue
            }
        }
        lappend faults $line
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "CHECK constraints leave paths untimed"
    }
    puts "CHECK every endpoint is timed; $held spare flop clock pins are held on tie cells"
}
