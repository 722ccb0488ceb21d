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
# The core holds cells, taps and macros at the set utilization. Taps are first guessed at one per tap distance and
# two at the row ends. The height is a whole number of rows and of M4 tracks.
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

# OUTLINE OF A SPEED GRADE
# A speed grade sets outline_def to the base's floorplan, and takes its die, and so its core and macro places, from
# there, whatever area its own netlist needs, so that it takes the same place in the SoC's floorplan.
if {[info exists outline_def]} {
    if {$outline_def eq ""} { error "OUTLINE the grade's settings name no floorplan to take the outline from" }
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
# Each memory is found by its master and the path of the unit that holds its wrapper. Result banks sit in lanes of
# their own, so they are told apart before the state banks.

# The lane of a state bank is its path up to the last level whose name holds "lane".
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

# Places a macro by its lower left corner in core coordinates. The row is taken down to the M4 track pitch so
# that the pins of an unflipped macro lie on tracks.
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
set small_pair [expr {2 * $small_width + $pin_channel}]

# STACK GAP
# The M4 obstruction of a memory reaches its top edge, and the memory above brings M4 down to its own bottom edge
# (the lowest signal pin 48 nm over it, the VSS bar on it). The obstruction counts as wide metal, so every M4 shape
# of the upper memory must clear it by the wide spacing. The gap is that spacing less the lowest M4 offset, taken
# up to the M4 track pitch so that the pins of both memories stay on tracks.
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
set tall_pair [expr {2 * $tall_width + $pin_channel}]

# Columns from west to east follow the data: peak search, result buffer, calibration, colour, labeling.
set spare [expr {$core_width - 2 * $small_pair - 2 * $tall_pair - $wide_width}]
if {$spare < 40} { error "FLOORPLAN core of $core_width um is too narrow for the memory columns" }
set state_x 0.0
set result_x [expr {$state_x + $small_pair + 0.30 * $spare}]
set calibration_x [expr {$result_x + $small_pair + 0.25 * $spare}]
set colour_x [expr {$calibration_x + $tall_pair + 0.10 * $spare}]
set wide_x [expr {$core_width - $wide_width}]
set tall_y [expr {$core_height - $tall_height}]

# Peak search: the left stack faces east and the right stack west, so each lane's two banks share one pin channel.
# Lanes 0 and 1 sit in the north-west, lanes 2 and 3 in the south-west.
set lane_rows [list [expr {$core_height - $small_height}] [expr {$core_height - $stack_height}] \
    [expr {$small_height + $stack_gap}] 0.0]
set lanes [lsort -dictionary -unique [lmap inst [dict get $groups state] {lane_path $inst}]]
if {[llength $lanes] != 4} { error "FLOORPLAN expected four lanes, found $lanes" }
foreach lane $lanes y $lane_rows {
    set banks [by_name [lmap inst [dict get $groups state] {expr {[lane_path $inst] eq $lane ? $inst : [continue]}}]]
    put [lindex $banks 0] $state_x $y MY
    put [lindex $banks 1] [expr {$state_x + $small_width + $pin_channel}] $y R0
}

# Result buffer: two facing stacks of two at mid height.
set result_banks [by_name [dict get $groups result]]
set result_y [expr {($core_height - $stack_height) / 2}]
foreach inst $result_banks column {0 0 1 1} row {0 1 0 1} {
    set x [expr {$result_x + $column * ($small_width + $pin_channel)}]
    put $inst $x [expr {$result_y + $row * ($small_height + $stack_gap)}] [expr {$column ? "R0" : "MY"}]
}

# Calibration and colour: two facing pairs flush with the north edge, over the point path corridor.
foreach group {calibration colour} x [list $calibration_x $colour_x] {
    lassign [by_name [dict get $groups $group]] first second
    put $first $x $tall_y MY
    put $second [expr {$x + $tall_width + $pin_channel}] $tall_y R0
}

# Labeling: the feature memories in the north-east corner, the label rows and merge queue below them, and room
# for the output registers along the east edge.
put [dict get $groups feature_wide] $wide_x [expr {$core_height - $wide_height}] R0
set half_y [expr {$core_height - $wide_height - $small_height - $macro_halo}]
put [dict get $groups feature_half] [expr {$core_width - $small_width}] $half_y R0
set label_x [expr {$core_width - $small_pair - 10.0}]
if {$label_x > $colour_x + $tall_pair + $macro_halo} {
    set label_y [expr {($half_y - $small_height) / 2}]
} else {
    set label_y [expr {$tall_y - 3 * $macro_halo - $small_height}]
}
lassign [by_name [dict get $groups label]] first second
put $first $label_x $label_y MY
put $second [expr {$label_x + $small_width + $pin_channel}] $label_y R0
put [dict get $groups queue] [expr {$label_x - $queue_width - $pin_channel}] $label_y R0

check_macros

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}
set west_low [expr {$core_margin + $stack_height + $macro_halo}]
set west_high [expr {$core_margin + $core_height - $stack_height - $macro_halo}]
set east_high [expr {$core_margin + $half_y - $macro_halo}]
set south_low [expr {$core_margin + $small_pair + $macro_halo}]
set south_high [expr {$core_margin + $wide_x}]
set_io_pin_constraint -pin_names [ports {pix_* col_* clk_core rst_core_n}] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [ports {pt_* rec_*}] -region right:[expr {$core_margin + 1}]-$east_high
set_io_pin_constraint -pin_names [ports {apb_* pclk presetn scan_*}] -region bottom:$south_low-$south_high
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_avoidance

# A speed grade then puts every pin where the base has it: same edge, layer, place and size. Each pin of the base's
# floorplan is read from its DEF and placed by its centre, and every pin is then compared with it to the database unit.
if {[info exists outline_def]} {
    set section [string range $outline_text [string first "\nPINS " $outline_text] [string first "\nEND PINS" $outline_text]]
    set base_pins [dict create]
    foreach chunk [lrange [split [string map [list " ;\n" \x01] $section] \x01] 0 end] {
        if {![regexp {^\s*-\s+(\S+)\s} [string trimleft $chunk "PINS 0123456789;\n"] -> name]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $chunk -> layer x1 y1 x2 y2] ||
            ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $chunk -> px py orient]} {
            error "PINS cannot read the pin $name of $outline_def"
        }
        set name [string map {\\ {}} $name]
        # The box is given in the pin's own frame; turn both corners by its orientation.
        set corners {}
        foreach {x y} [list $x1 $y1 $x2 $y2] {
            lappend corners {*}[dict get [dict create \
                N [list $x $y] W [list [expr {-$y}] $x] S [list [expr {-$x}] [expr {-$y}]] E [list $y [expr {-$x}]] \
                FN [list [expr {-$x}] $y] FW [list $y $x] FS [list $x [expr {-$y}]] FE [list [expr {-$y}] [expr {-$x}]]] $orient]
        }
        lassign $corners ax ay bx by
        lassign [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]] x1 y1 x2 y2
        dict set base_pins $name [list $layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
    }
    set units [expr {double($outline_units)}]
    dict for {name box} $base_pins {
        lassign $box layer x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2 / $units}] [expr {($y1 + $y2) / 2 / $units}]] \
            -pin_size [list [expr {($x2 - $x1) / $units}] [expr {($y2 - $y1) / $units}]]
    }
    set moved 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $base_pins $name]} { error "PINS $name is not a pin of $outline_def" }
        set box [[lindex [$bterm getBPins] 0] getBoxes]
        set shape [lindex $box 0]
        set found [list [[$shape getTechLayer] getName] \
            {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {round($value * $units / $dbu)}}]]
        if {$found ne [dict get $base_pins $name]} {
            puts "PINS $name at $found, base at [dict get $base_pins $name]"
            incr moved
        }
    }
    if {$moved || [dict size $base_pins] != [llength [$block getBTerms]]} {
        error "PINS $moved pins differ from the base's, [dict size $base_pins] base pins for [llength [$block getBTerms]] ports"
    }
    puts "PINS [dict size $base_pins] pins placed as in $outline_def"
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
