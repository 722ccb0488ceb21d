# FLOORPLAN OF THE COMPACT DERIVATIVE
# The derivative's outline, macro places, taps and pins (specification "Compact derivative"). The outline follows the
# base's rule at the derivative's utilization; the macros go round the edges so that the logic keeps one open region
# along the south edge and one on the east; the pins keep the base's edges, layers and order along each edge.
source [file dirname [info script]]/setup.tcl

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}

# NETLIST
read_verilog $::env(OMU_NETLIST)
link_design omu
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# As the base's: the core holds cells, taps and macros at the set utilization, at the set aspect, on whole rows, sites
# and M4 tracks. Taps are first guessed at one per tap distance and two at the row ends.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
    set core_height [expr {2.16 * round(sqrt($core_area / $core_aspect) / 2.16)}]
    set taps [expr {($core_height / 0.27) * ($core_width / $tap_distance + 2)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# OUTLINE OF A DROP-IN DERIVATIVE
# A derivative that takes another's place in the SoC sets outline_def to that one's floorplan, and takes its die, and
# so its core and macro places, from there, whatever area its own netlist needs; its utilization at the floorplan is
# then a figure of its netlist, not a setting.
if {[info exists outline_def]} {
    if {$outline_def eq ""} { error "OUTLINE the settings name no floorplan to take the outline from" }
    set file [open $outline_def]
    set outline_text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $outline_text -> outline_units] ||
        ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $outline_text -> outline_x outline_y]} {
        error "OUTLINE $outline_def gives no units or die area"
    }
    set core_width [expr {round(1000.0 * $outline_x / $outline_units) / 1000.0 - 2 * $core_margin}]
    set core_height [expr {round(1000.0 * $outline_y / $outline_units) / 1000.0 - 2 * $core_margin}]
    puts [format "OUTLINE taken from %s: core %.3f x %.3f um" $outline_def $core_width $core_height]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS BY FUNCTION
# Each memory is found by its master and the path of the unit that holds its wrapper, as in the base's floorplan.
proc lane_path {inst} {
    set levels [split [string map {\\ {}} [$inst getName]] .]
    set last [lindex [lsearch -all $levels *lane*] end]
    join [lrange $levels 0 $last] .
}
set groups [dict create state {} result {} calibration {} colour {} label {} feature_half {} feature_wide {} queue {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [string tolower [$inst getName]]
    switch -glob -- "$master $name" {
        "fakeram7_256x256 *"        { set group feature_wide }
        "fakeregfile_64x64 *"       { set group queue }
        "fakeram7_2048x39 *colo*"   { set group colour }
        "fakeram7_2048x39 *cal*"    { set group calibration }
        "fakeram_256x64 *feature*"  { set group feature_half }
        "fakeram_256x64 *result*"   { set group result }
        "fakeram_256x64 *lane*"     { set group state }
        "fakeram_256x64 *label*"    { set group label }
        default { error "FLOORPLAN macro [$inst getName] ($master) fits no group of the floorplan" }
    }
    dict lappend groups $group $inst
}
set expected {state 8 result 4 calibration 2 colour 2 label 2 feature_half 1 feature_wide 1 queue 1}
dict for {group count} $expected {
    set found [llength [dict get $groups $group]]
    if {$found != $count} { error "FLOORPLAN found $found $group memories, expected $count" }
}
proc by_name {insts} { lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts }

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Places a macro by its lower left corner in core coordinates, the row taken down to the M4 track pitch so that the
# pins of an unflipped macro lie on tracks. A macro flush with the north edge is placed by its top edge, which is
# then taken down to the same pitch.
proc put {inst x y orientation} {
    global core_margin
    set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    place_macro -macro_name [$inst getName] -exact -orientation $orientation \
        -location [list [expr {$core_margin + round($x * 1000) / 1000.0}] [expr {$core_margin + $y}]]
    $inst setPlacementStatus FIRM
}

lassign [macro_size [lindex [dict get $groups state] 0]] small_width small_height
lassign [macro_size [lindex [dict get $groups calibration] 0]] tall_width tall_height
lassign [macro_size [lindex [dict get $groups feature_wide] 0]] wide_width wide_height
lassign [macro_size [lindex [dict get $groups queue] 0]] queue_width queue_height

# STACK GAP
# As the base's: the M4 obstruction of a memory reaches its top edge, and the memory above must clear it by the wide
# spacing with its lowest M4 shape; the gap is taken up to the M4 track pitch.
proc stack_gap {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set m4 [[ord::get_db_tech] findLayer M4]
    set lowest [$master getHeight]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m4} { set lowest [expr {min($lowest, [$box yMin])}] }
            }
        }
    }
    set spacing [$m4 getSpacing [$master getWidth] [$master getWidth]]
    set pitch [$m4 getPitch]
    set gap [expr {$pitch * int(ceil(double($spacing - $lowest) / $pitch))}]
    puts [format "STACK GAP lowest M4 at %.3f um, wide spacing %.3f um, gap %.3f um" \
        [expr {double($lowest) / $dbu}] [expr {double($spacing) / $dbu}] [expr {double($gap) / $dbu}]]
    expr {double($gap) / $dbu}
}
set stack_gap [stack_gap [lindex [dict get $groups state] 0]]
set stack_height [expr {2 * $small_height + $stack_gap}]

# COLUMNS
# From west to east: the peak search block (each lane's two state banks facing the lane's pin channel, and its result
# bank facing east), the result channel, the memory wall of the calibration and colour macros flush with the north
# edge, the feature channel, and the feature block in the north-east. Two macros that turn their backs to each other
# stand one halo apart, so that no row lies between them.
set lane_width [expr {2 * $small_width + $pin_channel}]
set west_width [expr {$lane_width + $macro_halo + $small_width}]
set wall_width [expr {4 * $tall_width + 2 * $macro_halo + $pin_channel}]
set feature_width [expr {$small_width + $pin_channel + $wide_width}]
set channels [expr {$core_width - $west_width - $wall_width - $feature_width}]
if {$channels < 2 * $channel_min} {
    error [format "FLOORPLAN core of %.2f um leaves %.2f um for the result and feature channels, less than 2 x %.2f" \
        $core_width $channels $channel_min]
}
set result_channel [expr {$channel_share * $channels}]
set wall_x [expr {$west_width + $result_channel}]
set feature_x [expr {$core_width - $feature_width}]
set tall_y [expr {$core_height - $tall_height}]
if {$tall_y < $corridor_min} {
    error [format "FLOORPLAN the corridor under the memory wall is %.2f um, less than %.2f" $tall_y $corridor_min]
}
puts [format "COLUMNS peak search %.2f, result channel %.2f, wall %.2f at %.2f, feature channel %.2f, feature block %.2f at %.2f um" \
    $west_width $result_channel $wall_width $wall_x [expr {$feature_x - $wall_x - $wall_width}] $feature_width $feature_x]

# Peak search: lanes 0 and 1 in the north-west, lanes 2 and 3 in the south-west, flush with the edges, so that the
# west pins and the pixel input take the gap between them. In each lane row the first state bank faces east and the
# second west into the lane's pin channel, and the result bank stands back to back with the second and faces east.
set lane_rows [list [expr {$core_height - $small_height}] [expr {$core_height - $stack_height}] \
    [expr {$small_height + $stack_gap}] 0.0]
set lanes [lsort -dictionary -unique [lmap inst [dict get $groups state] {lane_path $inst}]]
if {[llength $lanes] != 4} { error "FLOORPLAN expected four lanes, found $lanes" }
set result_banks [by_name [dict get $groups result]]
foreach lane $lanes y $lane_rows result $result_banks {
    set banks [by_name [lmap inst [dict get $groups state] {expr {[lane_path $inst] eq $lane ? $inst : [continue]}}]]
    put [lindex $banks 0] 0.0 $y MY
    put [lindex $banks 1] [expr {$small_width + $pin_channel}] $y R0
    put $result [expr {$lane_width + $macro_halo}] $y MY
}
set gap_low [expr {$stack_height + $macro_halo}]
set gap_high [expr {$core_height - $stack_height - $macro_halo}]

# Memory wall: the colour banks on the outside, facing the result channel and the feature channel, and the
# calibration pair back to back with them, facing each other across their own pin channel, as the base's pair does.
lassign [by_name [dict get $groups colour]] colour_first colour_second
lassign [by_name [dict get $groups calibration]] calibration_first calibration_second
put $colour_first $wall_x $tall_y R0
put $calibration_first [expr {$wall_x + $tall_width + $macro_halo}] $tall_y MY
put $calibration_second [expr {$wall_x + 2 * $tall_width + $macro_halo + $pin_channel}] $tall_y R0
put $colour_second [expr {$wall_x + 3 * $tall_width + 2 * $macro_halo + $pin_channel}] $tall_y MY

# Feature block: the 256x256 feature macro in the north-east corner and the 256x64 half facing it across the
# feature's pin channel.
put [dict get $groups feature_wide] [expr {$core_width - $wide_width}] [expr {$core_height - $wide_height}] R0
put [dict get $groups feature_half] $feature_x [expr {$core_height - $small_height}] MY

# Labeling: the two label rows face each other in the south-east corner, flush with the south and east edges, and
# the merge queue stands back to back with the first of them, facing west into the corridor where the label
# logic sits. The east pins take the edge between the label rows and the feature block.
lassign [by_name [dict get $groups label]] first second
set label_x [expr {$core_width - $lane_width}]
put $first $label_x 0.0 MY
put $second [expr {$label_x + $small_width + $pin_channel}] 0.0 R0
set queue_x [expr {$label_x - $macro_halo - $queue_width}]
put [dict get $groups queue] $queue_x 0.0 R0
set east_low [expr {$small_height + $macro_halo}]
set east_high [expr {$core_height - $wide_height - $macro_halo}]
set south_low [expr {$west_width + $macro_halo}]
set south_high [expr {$queue_x - $macro_halo}]

check_macros

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# A drop-in derivative puts every pin where the derivative it replaces has it: same edge, layer, place and size. Each
# pin of that floorplan is read from its DEF and placed by its centre, and every pin is then compared with it to the
# database unit.
if {[info exists outline_def]} {
    set section [string range $outline_text [string first "\nPINS " $outline_text] [string first "\nEND PINS" $outline_text]]
    set reference_pins [dict create]
    foreach chunk [split [string map [list " ;\n" \x01] $section] \x01] {
        if {![regexp {^\s*-\s+(\S+)\s} [string trimleft $chunk "PINS 0123456789;\n"] -> name]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $chunk -> layer x1 y1 x2 y2] ||
            ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $chunk -> px py orient]} {
            error "PINS cannot read the pin $name of $outline_def"
        }
        set name [string map {\\ {}} $name]
        # Every pin of the compact derivative is placed unturned, so its box gives its place on the die.
        if {$orient ne "N"} { error "PINS $name of $outline_def is turned ($orient)" }
        dict set reference_pins $name [list $layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
    }
    set units [expr {double($outline_units)}]
    dict for {name box} $reference_pins {
        lassign $box layer x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2 / $units}] [expr {($y1 + $y2) / 2 / $units}]] \
            -pin_size [list [expr {($x2 - $x1) / $units}] [expr {($y2 - $y1) / $units}]]
    }
    set moved 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $reference_pins $name]} { error "PINS $name is not a pin of $outline_def" }
        set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set found [list [[$shape getTechLayer] getName] \
            {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {round($value * $units / $dbu)}}]]
        if {$found ne [dict get $reference_pins $name]} {
            puts "PINS $name at $found, reference at [dict get $reference_pins $name]"
            incr moved
        }
    }
    if {$moved || [dict size $reference_pins] != [llength [$block getBTerms]]} {
        error "PINS $moved pins differ from the reference's, [dict size $reference_pins] reference pins for [llength [$block getBTerms]] ports"
    }
    puts "PINS [dict size $reference_pins] pins placed as in $outline_def"
} else {
    # Each edge keeps the base's pins in the base's order, read from the base's floorplan: the west edge from south to
    # north, the east edge the same way, the south edge from west to east. They are spread evenly over the free stretch
    # of their edge in the derivative, on the base's layer and with the base's size, each centre on a track of its layer.
    set order_def $::env(OMU_PIN_ORDER_DEF)
    if {$order_def eq ""} { error "PINS no base floorplan names the order of the pins" }
    set file [open $order_def]
    set order_text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $order_text -> order_units] ||
        ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $order_text -> order_x order_y]} {
        error "PINS $order_def gives no units or die area"
    }
    set section [string range $order_text [string first "\nPINS " $order_text] [string first "\nEND PINS" $order_text]]
    set edges [dict create west {} east {} south {}]
    foreach chunk [split [string map [list " ;\n" \x01] $section] \x01] {
        if {![regexp {^\s*-\s+(\S+)\s} [string trimleft $chunk "PINS 0123456789;\n"] -> name]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $chunk -> layer x1 y1 x2 y2] ||
            ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $chunk -> px py orient]} {
            error "PINS cannot read the pin $name of $order_def"
        }
        set name [string map {\\ {}} $name]
        # Every pin of the base is placed unturned, so its box gives its size in x and y on the die.
        if {$orient ne "N"} { error "PINS $name of $order_def is turned ($orient)" }
        set size_x [expr {abs($x2 - $x1) / double($order_units)}]
        set size_y [expr {abs($y2 - $y1) / double($order_units)}]
        # The placed point of a pin lies within a micron of its edge.
        if {$px < $order_units} {
            dict lappend edges west [list $py $name $layer]
        } elseif {$px > $order_x - $order_units} {
            dict lappend edges east [list $py $name $layer]
        } elseif {$py < $order_units} {
            dict lappend edges south [list $px $name $layer]
        } else {
            error "PINS $name of $order_def lies on no west, east or south edge"
        }
        set pin_sizes($name) [list $size_x $size_y]
    }
    set pin_count 0
    foreach {edge low high} [list west $gap_low $gap_high east $east_low $east_high south $south_low $south_high] {
        set pins [lsort -integer -index 0 [dict get $edges $edge]]
        set count [llength $pins]
        set low [expr {$core_margin + $low + $pin_corner_avoidance}]
        set high [expr {$core_margin + $high - $pin_corner_avoidance}]
        set step [expr {($high - $low) / $count}]
        # West and east pins lie on M4, whose tracks run 0.048 um apart from 0.012 um; south pins on M5, the same.
        set pitch 0.048
        set offset 0.012
        if {$step < 4 * $pitch} { error [format "PINS %d %s pins in %.2f um" $count $edge [expr {$high - $low}]] }
        puts [format "PINS %s edge %d pins from %.3f to %.3f um, %.3f um apart" $edge $count $low $high $step]
        set index 0
        foreach pin $pins {
            lassign $pin position name layer
            set along [expr {$low + ($index + 0.5) * $step}]
            set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
            lassign $pin_sizes($name) size_x size_y
            switch $edge {
                west  { set location [list [expr {$size_x / 2}] $along] }
                east  { set location [list [expr {$die_width - $size_x / 2}] $along] }
                south { set location [list $along [expr {$size_y / 2}]] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size_x $size_y]
            incr index
            incr pin_count
        }
    }
    if {$pin_count != [llength [$block getBTerms]]} {
        error "PINS $pin_count pins placed for [llength [$block getBTerms]] ports"
    }
}

# CHECKS AND OUTPUT
set placed_area [expr {$cell_area + $macro_area}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + $tap_area}]
    }
}
puts [format "FLOORPLAN die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height [expr {100 * $placed_area / ($core_width * $core_height)}]]
write_db $build/floorplan.odb
write_def $build/floorplan.def
