set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x64 fakeram7_2048x39 fakeram7_256x256 fakeregfile_64x64}
set out $::env(OMU_OUT)
file mkdir $out

proc fail {message} {
    puts "DROP FAIL $message"
    exit 1
}

# SETTINGS
set supply $::env(OMU_SUPPLY)
set activity 0.1               ;# toggles a cycle at the inputs, spread by the timer
# Memory power in mW, the specification's estimates, added to the timer's own figure for each memory.
set memory_mw {fakeram_256x64 2.0 fakeram7_2048x39 3.0 fakeram7_256x256 4.0 fakeregfile_64x64 1.0}

# LIBRARIES (typical corner)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
        if {![llength $found]} { fail "no typical library for $group $flavour" }
        foreach library $found { read_liberty $library }
    }
}
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# DESIGN
if {![file readable $::env(OMU_DEF)]} { fail "cannot read $::env(OMU_DEF)" }
read_def $::env(OMU_DEF)
read_sdc $::env(OMU_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# SHEET RESISTANCE
# The solver takes each layer's resistance per square from the technology, which the kit's LEF leaves out. It is
# the kit's resistance per micron at the layer's minimum width, and M8 and M9, which the kit does not give, take
# M7's figure, as the sign-off does.
set tech [ord::get_db_tech]
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set sheet {}
foreach {- kind name resistance} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { fail "setRC.tcl names $name, which the technology lacks" }
    set ohms [expr {1000.0 * $resistance}]
    if {$kind eq "layer"} { set ohms [expr {$ohms * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}] }
    dict set sheet $name $ohms
}
foreach name {M8 M9} { dict set sheet $name [dict get $sheet M7] }
dict for {name ohms} $sheet { [$tech findLayer $name] setResistance $ohms }
puts "DROP sheet resistance: [join [lmap {name ohms} $sheet {format {%s %.3f} $name $ohms}] {, }]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} {
        fail "[$inst getName] is not placed; the estimate needs a placement"
    }
}

# POWER
set_power_activity -input -activity $activity
puts "DROP activity: $activity"
report_power
set macro_mw 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $memory_mw $master]} { fail "no power estimate for the memory $master" }
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set power [expr {[dict get $memory_mw $master] + 1000.0 * $own}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power / 1000.0}]
    set macro_mw [expr {$macro_mw + $power}]
    incr macro_count
}
puts [format "DROP memories: %d, %.1f mW" $macro_count $macro_mw]

# BUMPS
# The feed points of each rail come from the grid's M9 straps, written beside the results by the caller.
foreach net_name {VDD VSS} {
    set source_file $out/$net_name.sources
    if {![file readable $source_file]} { fail "no feed points for $net_name in $source_file" }
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $out/$net_name.voltage.csv
}
puts "DROP ANALYSED"
exit 0
