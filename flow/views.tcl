set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(OMU_DATABASE)
set views $::env(OMU_VIEWS)
set name $::env(OMU_NAME)
set corner $::env(OMU_CORNER)
set constraints $::env(OMU_SDC)
set view $::env(OMU_VIEW)
set_thread_count [expr {[info exists ::env(OMU_THREADS)] ? $::env(OMU_THREADS) : 4}]
file mkdir $views $views/work

proc written {file} {
    if {![file exists $file] || [file size $file] == 0} { error "VIEWS $file was not written" }
    puts "VIEWS wrote $file ([file size $file] bytes)"
}

# LIBRARIES OF ONE CORNER
# A session holds one corner only. With several corners loaded, the fast view was seen to take the slow
# corner's clock-to-output.
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach memory {fakeram_256x64 fakeram7_2048x39 fakeram7_256x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $database.odb

# PARASITICS
# The finish stage and the ECO round extract once, with the platform's only set of rules, so one SPEF serves
# every corner. It is read ahead of the constraints so that the port budgets take their reference register
# from the extracted clock arrivals.
read_spef $database.spef

# CONSTRAINTS
# The timing model counts an input's driving cell into every arc at that input, the clock's too, so the model
# is characterized without them. The hand-off SDC keeps them, as the block's own timing runs use them.
if {$view eq "model"} {
    set source [open $constraints]
    set model_sdc $views/work/${name}_${corner}_model.sdc
    set target [open $model_sdc w]
    set dropped 0
    foreach line [split [read $source] "\n"] {
        if {[string match "set_driving_cell*" $line]} {
            incr dropped
            continue
        }
        puts $target $line
    }
    close $source
    close $target
    puts "VIEWS left $dropped driving cell lines out of $constraints"
    set constraints $model_sdc
}
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# VIEWS
switch $view {
    model {
        set library $views/${name}_${corner}.lib
        write_timing_model -library_name ${name}_${corner} -cell_name omu $library
        written $library
    }
    func {
        write_sdc -digits 4 $views/${name}_func.sdc
        written $views/${name}_func.sdc
        write_abstract_lef $views/$name.lef
        written $views/$name.lef
    }
    shift {
        write_sdc -digits 4 $views/${name}_shift.sdc
        written $views/${name}_shift.sdc
    }
    default { error "VIEWS unknown view $view" }
}
