set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(OMU_BUILD)
set_thread_count [expr {[info exists ::env(OMU_THREADS)] ? $::env(OMU_THREADS) : 8}]
source [file dirname [info script]]/settings.tcl
# A speed grade names its own constraints and the settings that it changes.
set sdc_file [expr {[info exists ::env(OMU_SDC)] ? $::env(OMU_SDC) : "constraints/func.sdc"}]
if {[info exists ::env(OMU_SETTINGS)] && $::env(OMU_SETTINGS) ne ""} { source $::env(OMU_SETTINGS) }
source [file dirname [info script]]/checks.tcl

set memories {fakeram_256x64 fakeram7_2048x39 fakeram7_256x256 fakeregfile_64x64}

# TIMING VIEWS (slow corner)
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
            read_liberty $library
        }
    }
}
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}
