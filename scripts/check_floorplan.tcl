set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*] {
    read_liberty $lib
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(DEF)
read_sdc constraints/txeq_flow.sdc

# flow settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    return [expr {$value / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline: the frozen die and core, in the layout and in the flow's settings
# a speed grade with an outline of its own gives it in FROZEN_DIE and FROZEN_CORE
set frozen_die {0 0 155.52 99.09}
set frozen_core {2.16 2.16 153.36 96.93}
if {[info exists ::env(FROZEN_DIE)]} {
    set frozen_die $::env(FROZEN_DIE)
    set frozen_core $::env(FROZEN_CORE)
}
proc corners {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $value]}]
}
proc same_box {box frozen} {
    foreach value $box wanted $frozen {
        if {$value eq "" || $wanted eq "" || abs($value - $wanted) > 0.0005} {
            return 0
        }
    }
    return 1
}
check [same_box [corners $die] $frozen_die] "die [corners $die] um (frozen $frozen_die)"
check [same_box [corners $core] $frozen_core] "core [corners $core] um (frozen $frozen_core)"
check [same_box [dict get $settings DIE_AREA] $frozen_die] "DIE_AREA [dict get $settings DIE_AREA] in the flow's settings"
check [same_box [dict get $settings CORE_AREA] $frozen_core] "CORE_AREA [dict get $settings CORE_AREA] in the flow's settings"
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - 1.6) < 0.03}] [format "core %.2f x %.2f um, %.3f:1 (1.6:1 planned)" $core_width $core_height $aspect]

# core utilization
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target [dict get $settings CORE_UTILIZATION_TARGET]
set ceiling [dict get $settings PLACED_UTILIZATION_MAX]
check [expr {$utilization >= $target - 2 && $utilization <= $ceiling}] \
    [format "placed utilization %.1f%% (%s%% at the start, at most %s%% after placement)" $utilization $target $ceiling]

# macros: a north row of mirrored pairs whose pin edges face a channel
check [expr {[llength $macros] == 6}] "[llength $macros] macros"
set row_height 0.27
set channel [dict get $settings MACRO_CHANNEL_UM]
set by_x [lsort -real -index 0 [lmap inst $macros {list [um [[$inst getBBox] xMin]] $inst}]]
foreach entry $by_x {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set name [$inst getName]
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
    check [expr {[um [$core yMax]] - [um [$box yMax]] < $row_height + 1e-3}] "$name at the north edge of the core"
}
for {set i 0} {$i < [llength $by_x]} {incr i 2} {
    set west [lindex $by_x $i 1]
    set east [lindex $by_x [expr {$i + 1}] 1]
    set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
        "[$west getName] [$west getOrient] and [$east getName] [$east getOrient] face each other (MY, R0)"
    check [expr {$gap >= $channel - 1e-3 && $gap < $channel + 0.1}] [format "pin channel %.3f um (%s um)" $gap $channel]
}

# keep-outs: no standard cell within the rows' halo around a macro
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[um [$box xMax]] > [um [$keep xMin]] - $halo_x + 1e-3 && [um [$box xMin]] < [um [$keep xMax]] + $halo_x - 1e-3 &&
            [um [$box yMax]] > [um [$keep yMin]] - $halo_y + 1e-3 && [um [$box yMin]] < [um [$keep yMax]] + $halo_y - 1e-3} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] inside the keep-out of [$macro getName]"
            }
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside the macros' keep-outs ($halo_x x $halo_y um)"

# pins: each port on its edge by the architecture's Ports table, and at its place in the pin plan
set sides {
    west {wave_data wave_valid prof_sel prof_strobe}
    east {dac_a_data dac_b_data dac_a_mode dac_b_mode}
    north {fb_data fb_valid fb_clk}
    south {hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata hclk hresetn tx_rst_n fb_rst_n
           tx_clk scan_clk scan_en test_mode test_tx_capture test_fb_capture scan_in scan_out}
}
source [file join [file dirname [file dirname $::env(CONFIG)]] pin_plan.tcl]
set plan {}
set order {}
foreach entry [pin_plan_pins] {
    lassign $entry name edge position
    if {[dict exists $plan $name]} {
        check 0 "$name stands twice in the pin plan"
    }
    dict set plan $name [list $edge $position]
    dict lappend order $edge $name
}

set misplaced 0
set moved 0
set loose 0
set unplanned 0
set wrong_layer 0
set layers {}
set placed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regsub {\[\d+\]$} $name {} base
    set wanted ""
    dict for {side bases} $sides {
        if {$base in $bases} {
            set wanted $side
        }
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        check 0 "$name has no pin"
        continue
    }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    dict set layers $layer 1
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$x <= [um [$die xMin]] + 0.5 ? "west" : $x >= [um [$die xMax]] - 0.5 ? "east" :
                    $y <= [um [$die yMin]] + 0.5 ? "south" : $y >= [um [$die yMax]] - 0.5 ? "north" : "inside"}]
    set along [expr {$side in {west east} ? $y : $x}]
    if {$side ne $wanted} {
        incr misplaced
        puts "  $name on the $side edge, the Ports table has $wanted"
    }
    if {[$pin getPlacementStatus] ni {FIRM LOCKED}} {
        incr loose
        puts "  $name [$pin getPlacementStatus], not fixed"
    }
    set layer_wanted [dict get $settings [expr {$side in {west east} ? "PIN_LAYER_HORIZONTAL" : "PIN_LAYER_VERTICAL"}]]
    if {$layer ne $layer_wanted} {
        incr wrong_layer
        puts "  $name on $layer, the $side edge has $layer_wanted"
    }
    if {![dict exists $plan $name]} {
        incr unplanned
        puts "  $name is missing from the pin plan"
        continue
    }
    lassign [dict get $plan $name] plan_edge plan_position
    if {$side ne $plan_edge || abs($along - $plan_position) > 0.0005} {
        incr moved
        if {$moved <= 10} {
            puts [format "  %s at %.3f um on the %s edge, planned at %.3f um on the %s edge" \
                      $name $along $side $plan_position $plan_edge]
        }
    }
    dict lappend placed $side [list $along $name]
    if {$name in {tx_clk fb_clk}} {
        set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
        check [expr {abs($x - $middle) < 0.1}] [format "%s at x %.3f um, the edge's centre is %.3f um" $name $x $middle]
    }
}
foreach name [dict keys $plan] {
    if {[$block findBTerm $name] eq "NULL"} {
        incr unplanned
        puts "  $name in the pin plan is no port of the design"
    }
}
check [expr {$unplanned == 0}] "[dict size $plan] pins in the pin plan, $unplanned ports missing from it or pins not in the design"
check [expr {$misplaced == 0}] "$misplaced pins off their edge in the Ports table"
check [expr {$loose == 0}] "$loose pins not fixed"
check [expr {$wrong_layer == 0}] "$wrong_layer pins off their edge's layer"
check [expr {$moved == 0}] "$moved pins away from their place in the pin plan (1 nm)"

# order along each edge, west to east and south to north
foreach edge {west east north south} {
    set wanted [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]
    set found [expr {[dict exists $placed $edge] ? [lmap entry [lsort -real -index 0 [dict get $placed $edge]] {lindex $entry 1}] : {}}]
    set first "in the plan's order"
    foreach planned $wanted actual $found {
        if {$planned ne $actual} {
            set first "$actual where the plan has $planned"
            break
        }
    }
    check [expr {$found eq $wanted}] "$edge edge: [llength $found] pins of [llength $wanted] planned, $first"
    set crowded 0
    set previous ""
    foreach entry [lsort -real -index 0 [expr {[dict exists $placed $edge] ? [dict get $placed $edge] : {}}]] {
        if {$previous ne "" && [lindex $entry 0] - $previous < $::pin_pitch - 0.0005} {
            incr crowded
        }
        set previous [lindex $entry 0]
    }
    check [expr {$crowded == 0}] "$edge edge: $crowded pins nearer than $::pin_pitch um to the one before"
}

# routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
check [expr {$top_layer eq "M7" && [dict get $settings MIN_ROUTING_LAYER] eq "M2"}] \
    "signal routing on [dict get $settings MIN_ROUTING_LAYER] to $top_layer (M2 to M7)"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach layer [dict keys $layers] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
        incr high
    }
}
check [expr {$high == 0}] "pins on [lsort [dict keys $layers]]"
# a routed layout's wires are read path by path, since dbWire gives no list of shapes here
set above 0
set decoder [odb::dbWireDecoder]
set wire_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                     $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $wire_starts && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr above
            break
        }
    }
}
check [expr {$above == 0}] "$above signal nets routed above $top_layer"

# scan chains: scan_in[i] through SI and QN to scan_out[i], each within one clock domain
proc domain {inst} {
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    return [lsearch -all -inline -not $clocks scan_clk]
}
# the scan inputs, SI pins and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend found flop $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chained {}
for {set chain 0} {$chain < [dict get $settings SCAN_CHAINS]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set domains {}
    set ends 0
    while {$net ne "NULL"} {
        set next ""
        foreach {kind object} [scan_loads $net] {
            if {$kind eq "flop"} {
                set next $object
            } elseif {$object eq "scan_out\[$chain\]"} {
                set ends 1
            }
        }
        if {$next eq "" || [dict exists $chained [$next getName]]} break
        dict set chained [$next getName] 1
        lappend flops $next
        dict set domains [domain $next] 1
        set net [[$next findITerm QN] getNet]
    }
    check [expr {[llength $flops] > 0 && $ends && [dict size $domains] == 1}] \
        "chain $chain: [llength $flops] flops on [dict keys $domains], [expr {$ends ? "ends at" : "does not reach"}] scan_out\[$chain\]"
}
set loose 0
set wrong 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} {
        incr loose
    }
    if {[string match SDFH* $master] && [llength [domain $inst]] != 1} {
        incr wrong
    }
}
check [expr {$loose == 0}] "$loose scan flops on no chain"
check [expr {$wrong == 0}] "$wrong scan flops outside a controller's domain (controller or synchronizer flops)"

puts "check: $failures failed"
exit [expr {$failures > 0}]
