# True for the clock pin of a spare flop that is still held on its cluster's tie cell.
proc held_spare_clock {line} {
    if {![regexp {^\s*(spare_c[0-9]+_[a-z0-9]+)/CLK$} $line -> name]} { return 0 }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Stops the stage on any endpoint that no constraint reaches. The spare flops' clock pins are tied low until a fix
# uses them, so only those are let through as unclocked.
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -multiple_clock -loops }
    with_output_to_variable clocks { check_setup -verbose -no_clock }
    set spares 0
    foreach line [split $clocks "\n"] {
        if {[held_spare_clock $line]} {
            incr spares
        } elseif {[string trim $line] ne "" && ![regexp {unclocked register/latch pins} $line]} {
            append text "$line\n"
        }
    }
    if {[string trim $text] ne ""} {
        puts $text
        error "CHECK constraints leave paths untimed"
    }
    puts "CHECK constraints reach every endpoint; $spares spare flop clock pins are held low"
}

# Stops the stage on any cell or macro whose supply pins are not both on the grid's nets.
proc check_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 10} { puts "CHECK [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
            }
        }
    }
    if {$open} { error "CHECK $open supply pins are unconnected" }
}

# Stops the stage on a memory that is unfixed, outside the core, turned off its vertical pin edges or overlapping.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "CHECK $name is not fixed" }
        if {[$inst getOrient] ni {R0 MY MX R180}} { error "CHECK $name is turned to [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "CHECK $name leaves the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "CHECK $name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
}
