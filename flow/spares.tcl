source [file dirname [info script]]/setup.tcl
read_db $build/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LOGIC AND REGISTERS
# Positions after global placement, in microns. Registers are the flops that kept their RTL names.
set logic {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend logic $point
    if {[string match {*DFF*} [$master getName]] || [string match {SDFH*} [$master getName]]} {
        lappend registers [list [string map {\\ {}} [$inst getName]] {*}$point]
    }
}

# The port buffers that repair adds later stand at the pins, so the pins count as logic for the reach.
set pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr pins
    }
}
puts "SPARES [expr {[llength $logic] - $pins}] logic cells, $pins pins, [llength $registers] registers"

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# A centroid can fall in a narrow channel beside a memory, where the gates fit but the flops do not. A center moves
# to the nearest register, which shows that rows wide enough for a flop are there, if one is within 12 um or if the
# center lies within 10 um of a memory.
set memory_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend memory_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc near_memory {x y} {
    global memory_boxes
    foreach box $memory_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 10.0 && $x < $x1 + 10.0 && $y > $y0 - 10.0 && $y < $y1 + 10.0} { return 1 }
    }
    return 0
}
proc in_halo {x y {clearance 0.0}} {
    global memory_boxes macro_halo
    set margin [expr {$macro_halo + $clearance}]
    foreach box $memory_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} { return 1 }
    }
    return 0
}

# Global placement can leave a register in a memory's halo or in a channel too narrow for a flop. Where the
# settings give spare_room, a register within that many microns of a halo is passed over, and where free rows
# count (below), a point of them with that room serves too. The base's settings give none.
set roomy {}
proc snap {reason x y} {
    global registers roomy snap_moves spare_room
    set nearest 1e9
    foreach register [concat $registers $roomy] {
        if {[info exists spare_room] && [in_halo {*}[lrange $register 1 2] $spare_room]} continue
        set distance [expr {hypot([lindex $register 1] - $x, [lindex $register 2] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set spot [lrange $register 1 2]
        }
    }
    if {$nearest > 12.0 && ![near_memory $x $y]} { return [list $reason $x $y] }
    lappend snap_moves $nearest
    list $reason {*}$spot
}
set snap_moves {}

# BIN CLUSTERS
# A bin of the core with enough logic gets a cluster at the centroid of that logic.
set origin_x [expr {double([$core xMin]) / $dbu}]
set origin_y [expr {double([$core yMin]) / $dbu}]
set bins [dict create]
foreach point $logic {
    set column [expr {int(([lindex $point 0] - $origin_x) / $spare_bin)}]
    set row [expr {int(([lindex $point 1] - $origin_y) / $spare_bin)}]
    dict lappend bins "$column,$row" $point
}
set centers {}
foreach key [lsort -dictionary [dict keys $bins]] {
    set points [dict get $bins $key]
    if {[llength $points] < $spare_bin_cells} continue
    lappend centers [snap "bin $key" {*}[centroid $points]]
}
set bin_clusters [llength $centers]

# RISK CLUSTERS
foreach {group count patterns} $spare_risks {
    set members {}
    foreach register $registers {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $register 0]]} {
                lappend members [lrange $register 1 2]
                break
            }
        }
    }
    if {[llength $members] < $count} { error "SPARES risk group $group matches [llength $members] registers" }

    # A group of several clusters is split by k-means, started from equal slices along its longer extent, so that
    # registers in separate places get a cluster each rather than one between them.
    set xs [lsort -real [lmap point $members { lindex $point 0 }]]
    set ys [lsort -real [lmap point $members { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set ordered [lsort -real -index $axis $members]
    set size [expr {int(ceil(double([llength $ordered]) / $count))}]
    set means {}
    for {set part 0} {$part < $count} {incr part} {
        lappend means [centroid [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set parts [lrepeat $count {}]
        foreach point $members {
            set best 0
            set best_distance 1e12
            for {set part 0} {$part < $count} {incr part} {
                lassign [lindex $means $part] mean_x mean_y
                set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
                if {$distance < $best_distance} {
                    set best $part
                    set best_distance $distance
                }
            }
            lset parts $best [concat [lindex $parts $best] [list $point]]
        }
        set means [lmap part $parts { centroid $part }]
    }
    for {set part 0} {$part < $count} {incr part} {
        lappend centers [snap "$group $part" {*}[lindex $means $part]]
    }
    puts "SPARES risk group $group: [llength $members] registers, $count clusters"
}

# FREE ROWS
# Repair buffers long nets later, also across rows that held no logic at global placement. Where the settings
# give spare_free_step, points on a grid of that step over the rows outside the memories and their halos count as
# logic for the reach, so that such buffers find a cluster too.
if {[info exists spare_free_step]} {
    set free 0
    for {set x [expr {$origin_x + $spare_free_step / 2}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $spare_free_step}]} {
        for {set y [expr {$origin_y + $spare_free_step / 2}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $spare_free_step}]} {
            if {[in_halo $x $y]} continue
            lappend logic [list $x $y]
            incr free
            if {[info exists spare_room] && ![in_halo $x $y $spare_room]} { lappend roomy [list free $x $y] }
        }
    }
    puts "SPARES $free points of free rows count as logic, every $spare_free_step um"
}

# REACH
# Logic that no cluster reaches within the insertion distance, at the edges of the memories or in thin channels,
# gets a cluster at the centroid of the logic around its farthest cell, until every cell is in reach.
proc farthest_cell {logic centers} {
    set farthest 0.0
    set where {}
    foreach point $logic {
        set nearest 1e9
        foreach center $centers {
            set distance [expr {hypot([lindex $point 0] - [lindex $center 1], [lindex $point 1] - [lindex $center 2])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set where $point
        }
    }
    list $farthest $where
}
set reach_clusters 0
while {1} {
    lassign [farthest_cell $logic $centers] farthest where
    if {$farthest <= $spare_place_reach} break
    if {[incr reach_clusters] > 40} { error "SPARES logic still lies [format %.1f $farthest] um from the nearest cluster" }
    set around [lmap point $logic {
        expr {hypot([lindex $point 0] - [lindex $where 0], [lindex $point 1] - [lindex $where 1]) <= $spare_place_reach / 2.0
            ? $point : [continue]}
    }]
    lappend centers [snap "reach [format %.1f $farthest] um" {*}[centroid $around]]
}

puts [format "SPARES centers moved at most %.1f um to the nearest register" [tcl::mathfunc::max {*}$snap_moves]]

# INSERTION
# Each cluster is laid out in four rows around its center and legalized with the rest in the next placement.
# Every input is tied low by the cluster's own tie cells, outputs stay open, and the gates are dont_touch. The
# flops stay free of it, since the clock tree builder stops at a dont_touch flop.
set cluster_count [llength $centers]
set mix_size [expr {[llength $spare_mix] / 2}]
set row_height 0.27
set manifest [open $build/spares.txt w]
set index 0
set core_box [list [expr {[$core xMin] / double($dbu) + 2.0}] [expr {[$core yMin] / double($dbu) + 2.0}] \
    [expr {[$core xMax] / double($dbu) - 2.0}] [expr {[$core yMax] / double($dbu) - 2.0}]]
foreach center $centers {
    lassign $center reason center_x center_y
    set center_x [expr {min(max($center_x, [lindex $core_box 0]), [lindex $core_box 2])}]
    set center_y [expr {min(max($center_y, [lindex $core_box 1]), [lindex $core_box 3])}]
    set prefix [format "spare_c%02d" $index]
    set ties {}
    set cells {}
    foreach {kind name} $spare_mix {
        set master [$db findMaster ${name}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} { error "SPARES no master $name" }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        if {[string match TIE* $name]} {
            # The net must not share the tie cell's name: the parasitics file joins names and node numbers with
            # the same colon as instances and pins, and a timer then takes the net's nodes for the cell's pins.
            set net [odb::dbNet_create $block ${prefix}_${kind}_low]
            [$inst findITerm L] connect $net
            lappend ties $net
        }
        lappend cells $inst
    }
    set pin 0
    set width 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [lindex $ties [expr {$pin % [llength $ties]}]]
                incr pin
            }
        }
        if {![string match *DFF* [$master getName]] && ![string match SDFH* [$master getName]]} {
            $inst setDoNotTouch 1
        }
        set width [expr {$width + double([$master getWidth]) / $dbu}]
    }
    set per_row [expr {$width / 4.0}]
    set offset 0.0
    set row 0
    foreach inst $cells {
        set x [expr {$center_x - $per_row / 2.0 + $offset}]
        set y [expr {$center_y + ($row - 2) * $row_height}]
        $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + double([[$inst getMaster] getWidth]) / $dbu}]
        if {$offset >= $per_row && $row < 3} {
            set offset 0.0
            incr row
        }
    }
    puts [format "SPARES %s at (%.1f, %.1f): %s, %d cells, %d inputs tied" $prefix $center_x $center_y $reason \
        [llength $cells] $pin]
    puts $manifest [format "%s %.2f %.2f %s" $prefix $center_x $center_y $reason]
    incr index
}

close $manifest
puts [format "SPARES %d clusters (%d by bin, %d over risks, %d for reach), %d cells, farthest logic %.1f um from a cluster" \
    $cluster_count $bin_clusters [expr {$cluster_count - $bin_clusters - $reach_clusters}] $reach_clusters \
    [expr {$cluster_count * $mix_size}] $farthest]

check_supplies

write_db $build/spares.odb
write_def $build/spares.def
