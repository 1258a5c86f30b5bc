set block [ord::get_db_block]
set ::site_width 0.054
set ::row_height 0.27

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# this script runs twice: before the rows exist it reports the starting utilization in the fixed
# core, after them it places macros and pins.
if {![llength [$block getRows]]} {

    # cell area after scan, and macros
    set db [ord::get_db]
    set cell_area 0.0
    set macro_area 0.0
    set scan_growth 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
            continue
        }
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
            set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
            set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
        }
    }

    lassign $::env(CORE_AREA) left bottom right top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set utilization [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($width * $height)}]
    puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
    puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), starting utilization %.2f%% (%s%% planned)" \
              $width $height [expr {round($height / $::row_height)}] [expr {round($width / $::site_width)}] \
              $utilization $::env(CORE_UTILIZATION_TARGET)]
    return
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]
set channel $::env(MACRO_CHANNEL_UM)

proc snap {value pitch origin {round floor}} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$round eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

# macros by the clock of their write port
set reference {}
set profile {}
set feedback {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    switch -glob [[$inst getMaster] getName] {
        fakeram7_128x64 {
            lappend feedback $name
        }
        fakeregfile_128x64 {
            set clocks [lmap clock [get_property [get_pins $name/wclk] clocks] {get_name $clock}]
            if {"tx_clk" in $clocks} {
                lappend reference $name
            } elseif {"fb_clk" in $clocks} {
                lappend profile $name
            } else {
                error "floorplan: $name is written on neither tx_clk nor fb_clk"
            }
        }
        default {
            error "floorplan: unexpected macro [[$inst getMaster] getName] ($name)"
        }
    }
}
foreach {pair members} [list reference $reference feedback $feedback profile $profile] {
    if {[llength $members] != 2} {
        error "floorplan: the $pair pair has [llength $members] macros: $members"
    }
}

# each pair is mirrored: the west macro turns its pins east (MY), the east one keeps them west (R0).
proc place_pair {members left channel top} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [lsort $members] west east
    set x $left
    foreach name [list $west $east] orientation {MY R0} {
        set master [[$block findInst $name] getMaster]
        set y [snap [expr {$top - [um [$master getHeight]]}] $::row_height [um [$core yMin]]]
        # without -exact the macro is moved onto the routing tracks, so that the router reaches its pins
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set inst [$block findInst $name]
        # moving onto the tracks can lift the macro past the core's top edge (30 nm for the feedback
        # pair): then ask for a place lower by twice that, so that the nearest track is below the edge
        set over [expr {[um [[$inst getBBox] yMax]] - $top}]
        if {$over > 1e-6} {
            $inst setPlacementStatus PLACED
            place_macro -macro_name $name -location [list $x [expr {$y - 2 * $over}]] -orientation $orientation
            if {[um [[$inst getBBox] yMax]] > $top + 1e-6} {
                error [format "floorplan: %s ends %.3f um above the core" $name [expr {[um [[$inst getBBox] yMax]] - $top}]]
            }
        }
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "floorplan: %s %s at %.3f %.3f" $name $orientation [um [$box xMin]] [um [$box yMin]]]
        set right [um [$box xMax]]
        set x [snap [expr {$right + $channel}] $::site_width [um [$core xMin]] ceil]
    }
    return $right
}

proc pair_width {members channel} {
    set width $channel
    foreach name $members {
        set width [expr {$width + [um [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]}]
    }
    return $width
}

# north row: reference west, feedback centred under fb_clk, profile abutting it on the east
set feedback_left [snap [expr {$core_middle - [pair_width $feedback $channel] / 2}] $::site_width $core_left]
set reference_right [place_pair $reference $core_left $channel $core_top]
set feedback_right [place_pair $feedback $feedback_left $channel $core_top]
# the register file pins lie within 24 nm of the macro edge, and the router reaches them cleanly only
# where the M3 and M5 tracks cross them as they cross the reference pair's. The profile pair therefore
# keeps the reference pair's offset on the 0.432 um grid that the sites and both track pitches share.
set track_period 0.432
set profile_left [snap $feedback_right $track_period $core_left ceil]
set profile_right [place_pair $profile $profile_left $channel $core_top]
foreach {gap where} [list [expr {$feedback_left - $reference_right}] "between the reference and feedback pairs" \
                         [expr {$core_right - $profile_right}] "east of the profile pair"] {
    if {$gap < $channel} {
        error [format "floorplan: %.2f um %s, under the %s um that rows need for taps" $gap $where $channel]
    }
}

# pin channels: half-density blockages keep room for the pins' buffers and the macro wiring. They stop
# short of the rows' ends, since the end caps there are fixed cells that no blockage may cover, and
# below the top of the channel, where the fb controller and the fb_data flops sit.
set inset [expr {$::env(MACRO_ROWS_HALO_X) + 0.5}]
set fence_depth 10.8
foreach members [list $reference $feedback $profile] {
    lassign [lsort $members] west east
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set channel_bottom [expr {max([um [$west_box yMin]], [um [$east_box yMin]])}]
    create_blockage -region [list [expr {[um [$west_box xMax]] + $inset}] $channel_bottom \
                                  [expr {[um [$east_box xMin]] - $inset}] [expr {$core_top - $fence_depth}]] -max_density 50
}

# every pin at its place in the pin plan, fixed, so that no later pin placement moves it
source $::env(TXEQ_FLOW_DIR)/pin_plan.tcl
set die [$block getDieArea]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set planned {}
foreach entry [pin_plan_pins] {
    lassign $entry name edge position
    if {[$block findBTerm $name] eq "NULL"} {
        error "floorplan: $name in the pin plan is no port of the design"
    }
    if {[dict exists $planned $name]} {
        error "floorplan: $name stands twice in the pin plan"
    }
    dict set planned $name 1
    switch $edge {
        west  {set layer $::env(PIN_LAYER_HORIZONTAL); set location [list 0 $position]}
        east  {set layer $::env(PIN_LAYER_HORIZONTAL); set location [list $die_right $position]}
        south {set layer $::env(PIN_LAYER_VERTICAL); set location [list $position 0]}
        north {set layer $::env(PIN_LAYER_VERTICAL); set location [list $position $die_top]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set box [[$block findBTerm $name] getBBox]
    set placed [um [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]]
    if {abs($placed - $position) > 0.0005} {
        error [format "floorplan: %s placed at %.3f um, off its track at %.3f um in the pin plan" $name $placed $position]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $planned [$bterm getName]]} {
        error "floorplan: [$bterm getName] is missing from the pin plan"
    }
}
puts "floorplan: [dict size $planned] pins placed from the pin plan"

# each controller is fenced into a 12 um wide box beside its clock pin, so that the trunk before it
# stays short; other cells may share the box. Where the datapath is placed in bands, the hclk test mux
# shares the tx controller's box, beside the hclk and scan_clk pins, since the bands would else draw it
# to the middle of the die.
foreach {controller pin bottom} [list u_tx_occ tx_clk $core_bottom u_fb_occ fb_clk [expr {$core_top - $fence_depth}]] {
    set region [odb::dbRegion_create $block $controller]
    $region setRegionType INCLUSIVE
    set x [expr {[[[$block findBTerm $pin] getBBox] xCenter]}]
    set half [expr {int(6.0 * [$block getDbUnitsPerMicron])}]
    odb::dbBox_create $region [expr {$x - $half}] [expr {int($bottom * [$block getDbUnitsPerMicron])}] \
        [expr {$x + $half}] [expr {int(($bottom + $fence_depth) * [$block getDbUnitsPerMicron])}]
    set group [odb::dbGroup_create $region $controller]
    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $controller.* $name]
            || ($::env(DATAPATH_BANDS) && $controller eq "u_tx_occ" && [string match u_h_mux.* $name])} {
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: $controller, $members cells, fenced beside $pin"
}

# each macro's clock gates are fenced into a box in the pin channel beside its clock pins, so the gated
# clock net stays short and the gate is clocked where the register tree reaches the macro
if {$::env(CLOCK_GATING)} {
    set gate_width 4.32
    set gate_height [expr {12 * $::row_height}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set gates {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                    lappend gates [$driver getInst]
                    lassign [$iterm getAvgXY] found pin_x pin_y
                }
            }
        }
        if {![llength $gates]} continue
        set box [$inst getBBox]
        set halo [expr {$::env(MACRO_ROWS_HALO_X) + $::site_width}]
        if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
            set right [snap [expr {[um [$box xMin]] - $halo}] $::site_width $core_left]
            set left [expr {$right - $gate_width}]
        } else {
            set left [snap [expr {[um [$box xMax]] + $halo}] $::site_width $core_left ceil]
            set right [expr {$left + $gate_width}]
        }
        set top [expr {min($core_top, [snap [expr {[um $pin_y] + $gate_height / 2}] $::row_height $core_bottom])}]
        set bottom [expr {$top - $gate_height}]
        set region [odb::dbRegion_create $block gates_[$inst getName]]
        $region setRegionType INCLUSIVE
        set dbu [$block getDbUnitsPerMicron]
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
        set group [odb::dbGroup_create $region gates_[$inst getName]]
        foreach gate $gates {
            $group addInst $gate
        }
        puts [format "floorplan: %d clock gates of %s fenced in x %.2f to %.2f and y %.2f to %.2f" \
                  [llength $gates] [$inst getName] $left $right $bottom $top]
    }
}

# constant macro inputs (the register files' write masks) share a tie cell, eight neighbouring bits
# of one bus to each; the flow's tie repair, which follows, would else give every pin a tie cell of
# its own (256 for the write masks). Each shared net is kept whole by dont_touch.
set tie_group 8
set shared_ties 0
set tied_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set buses {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set value ""
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set driver_master [[$driver getInst] getMaster]
            foreach {kind cell_and_port} [list 1 $::env(TIEHI_CELL_AND_PORT) 0 $::env(TIELO_CELL_AND_PORT)] {
                if {[$driver_master getName] eq [lindex $cell_and_port 0]} {
                    set value $kind
                }
            }
        }
        if {$value eq ""} continue
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(.*)\[([0-9]+)\]$} $pin -> bus bit]} {
            set bus $pin
            set bit 0
        }
        dict lappend buses "$bus $value" [list $bit $iterm]
    }
    dict for {key members} $buses {
        lassign $key bus value
        set cell_and_port [expr {$value ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}]
        set tie_master [[ord::get_db] findMaster [lindex $cell_and_port 0]]
        set members [lsort -integer -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $tie_group} {
            set name [format "tie_%s_%s_%d" [$inst getName] $bus [lindex $members $first 0]]
            regsub -all {[^A-Za-z0-9_]} $name _ name
            set tie [odb::dbInst_create $block $tie_master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm [lindex $cell_and_port 1]] connect $net
            foreach member [lrange $members $first [expr {$first + $tie_group - 1}]] {
                set iterm [lindex $member 1]
                $iterm disconnect
                $iterm connect $net
                incr tied_pins
            }
            $net setDoNotTouch 1
            incr shared_ties
        }
    }
}
puts "floorplan: $tied_pins constant macro pins on $shared_ties shared tie cells"
