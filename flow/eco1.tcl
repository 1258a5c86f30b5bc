set_thread_count $::env(THREADS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set out $::env(TXEQ_ECO1_OUT)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(TXEQ_ECO1_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TXEQ_FLOW_DIR)/modes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# flow/eco1_patch.py checks the patch and turns it into a Tcl dict, because the layout tool's Tcl has no JSON
# reader.
set patch [exec python3 $::env(TXEQ_FLOW_DIR)/eco1_patch.py $::env(TXEQ_ECO1_PATCH)]

# Instance names in the database escape their brackets and port nets do not. Both spellings are tried.
proc db_name {name} {
    return [regsub -all {\\?([][])} $name {\\\1}]
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [db_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco1: no net $name in the database"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the database"
    }
    return $inst
}

proc find_pin {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: no pin $pin on $inst_name"
    }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# worst slack of the selected paths, in ps
proc worst_slack {args} {
    with_output_to_variable text {report_checks {*}$args -format end -group_path_count 1}
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# worst setup and hold of each scene
proc scene_slacks {} {
    set result {}
    foreach scene [get_scenes] {
        set name [get_name $scene]
        dict set result $name [list [worst_slack -path_delay max -scenes $name] [worst_slack -path_delay min -scenes $name]]
    }
    return $result
}

# endpoints by timing name (a port, or inst/pin without escapes)
proc sta_name {iterm} {
    return [string map {\\ {}} [pin_name $iterm]]
}

proc endpoint {name} {
    set port [get_ports -quiet $name]
    return [expr {[llength $port] ? $port : [get_pins $name]}]
}

# worst setup and hold over every scene
proc endpoint_slacks {name} {
    set object [endpoint $name]
    return [list [get_property $object slack_max] [get_property $object slack_min]]
}

# modes and the drive mode
# As in the release's repair round, a mode with the outside drivers and no clock shows the slew on
# the scan_en tree, which every sign-off mode holds constant.
read_signoff_modes
set_mode drive
define_scene drive_slow -mode drive -liberty $::env(SLOW_LIB_FILES)
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {tx_clk fb_clk hclk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_mode func
extract_parasitics -ext_model_file $rules -for_timing

# endpoints that the patch changes, a register by its D pin
# Where the patch lists none, its reconnected register pins are taken. The new registers and the
# chain links that they join are added later.
set endpoints {}
set patch_cells [lmap cell [dict get $patch cells] {dict get $cell name}]
foreach name [dict get $patch changed_endpoints] {
    if {[llength [get_ports -quiet $name]]} {
        lappend endpoints $name
    } elseif {$name ni $patch_cells} {
        lappend endpoints [sta_name [find_pin $name D]]
    }
}
foreach change [dict get $patch reconnect] {
    set iterm [find_pin [dict get $change inst] [dict get $change pin]]
    if {![llength [dict get $patch changed_endpoints]] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend endpoints [sta_name $iterm]
    }
}

# timing before the change
set before [scene_slacks]
set before_endpoints {}
foreach name $endpoints {
    dict set before_endpoints $name [endpoint_slacks $name]
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [sta_name [$inst findITerm SI]]
        dict set before_endpoints $name [endpoint_slacks $name]
    }
}

# start cells
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# routing layers of the release
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# nets and cells of the patch
# Registers without an asynchronous clear take their scan twin.
set touched_nets {}
set new_insts {}
set registers {}
foreach name [dict get $patch nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco1: the patch creates net $name, which the database already has"
    }
    dict set touched_nets $name [odb::dbNet_create $block $name]
}
foreach cell [dict get $patch cells] {
    set name [db_name [dict get $cell name]]
    set master_name [dict get $cell master]
    # synchronizer stages stay off the chains, as the release's do, even where they have no reset
    set scan [expr {[dict get $cell register] && ![dict get $cell reset] && ![string match {u_*_sync.stage*} $name]}]
    if {$scan} {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
            error "eco1: register $name has master $master_name, which has no scan twin"
        }
        set master_name SDFHx${drive}_ASAP7_75t_$flavour
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco1: the patch creates instance $name, which the database already has"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net_name} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1: $master_name has no pin $pin"
        }
        set net [find_net $net_name]
        $iterm connect $net
        dict set touched_nets [$net getName] $net
    }
    lappend new_insts $inst
    if {[dict get $cell register]} {
        lappend registers [list $inst [dict get $cell clock] $scan]
    }
}
foreach change [dict get $patch reconnect] {
    set iterm [find_pin [dict get $change inst] [dict get $change pin]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] $old
        $iterm disconnect
    }
    set net [find_net [dict get $change net]]
    $iterm connect $net
    dict set touched_nets [$net getName] $net
}

# rows and the sites taken in them
# Fillers count as free. Placement blockages hold no cells, not even fillers, so they are taken.
set row_height 0
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set row_height [$site getHeight]
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] [$row getOrient]]
}

set taken {}
proc take {y x0 x1} {
    dict lappend ::taken $y [list $x0 $x1]
}

proc free {y x0 x1} {
    set intervals [dict get $::taken $y]
    set index [lsearch -exact $intervals [list $x0 $x1]]
    dict set ::taken $y [lreplace $intervals $index $index]
}

set fillers {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[string match FILLER_* [$inst getName]]} {
        dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
        continue
    }
    foreach y [dict keys $rows] {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            take $y [$box xMin] [$box xMax]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $rows] {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            take $y [$box xMin] [$box xMax]
        }
    }
}

# nearest run of free sites to a point, as {cost left row_y orient}
proc free_place {width x y reach} {
    set best ""
    foreach row_y [dict keys $::rows] {
        set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
        if {$dy > $reach} continue
        set busy [expr {[dict exists $::taken $row_y] ? [lsort -integer -index 0 [dict get $::taken $row_y]] : {}}]
        foreach segment [dict get $::rows $row_y] {
            lassign $segment start end step orient
            set low $start
            foreach interval [concat $busy [list [list $end $end]]] {
                lassign $interval busy_low busy_high
                set high [expr {min($busy_low, $end)}]
                set first [expr {$start + ($low - $start + $step - 1) / $step * $step}]
                set last [expr {$start + ($high - $width - $start) / $step * $step}]
                if {$high - $low >= $width && $first <= $last} {
                    set left [expr {$start + round(double($x - $width / 2 - $start) / $step) * $step}]
                    set left [expr {min(max($left, $first), $last)}]
                    set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $left $row_y $orient]
                    }
                }
                set low [expr {max($low, $busy_high)}]
                if {$low >= $end} break
            }
        }
    }
    return $best
}

# a new cell on the free sites nearest a point, in place of the fillers that stood there
set fillers_removed 0
set placed {}
proc place_new {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach reach {10 40 400} {
        set best [free_place $width $x $y [expr {$reach * $::dbu}]]
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "eco1: no free sites for [$inst getName]"
    }
    lassign $best cost left row_y orient
    set right [expr {$left + $width}]
    set kept {}
    foreach filler [expr {[dict exists $::fillers $row_y] ? [dict get $::fillers $row_y] : {}}] {
        lassign $filler low high cell
        if {$low < $right && $high > $left} {
            odb::dbInst_destroy $cell
            incr ::fillers_removed
        } else {
            lappend kept $filler
        }
    }
    dict set ::fillers $row_y $kept
    take $row_y $left $right
    dict set ::placed [$inst getName] [list $inst $row_y $left $right]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}

# target of a cell, the mean over its nets of the driver at an input and the loads at an output
proc target {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set net_xs {}
        set net_ys {}
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
            if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                lassign [$other getAvgXY] found x y
                lappend net_xs $x
                lappend net_ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend net_xs $x
                lappend net_ys $y
            }
        }
        if {[llength $net_xs]} {
            lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / [llength $net_xs]}]
            lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / [llength $net_ys]}]
        }
    }
    if {![llength $xs]} {
        return ""
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# placement of the patch, from the cells beside placed pins inwards
set waiting $new_insts
while {[llength $waiting]} {
    set next {}
    foreach inst $waiting {
        set point [target $inst]
        if {$point eq ""} {
            lappend next $inst
        } else {
            place_new $inst {*}$point
        }
    }
    if {[llength $next] == [llength $waiting]} {
        error "eco1: no placed pin leads to [join [lmap inst $next {$inst getName}] {, }]"
    }
    set waiting $next
}

# leaf nets of each functional clock
# The patch names a clock by its root net in the reference netlist or by the clock mux output of
# the RTL. The tree is walked down from there through its buffers.
set muxes {tx_gclk u_tx_occ.u_mux.u_out fb_gclk u_fb_occ.u_mux.u_out h_gclk u_h_mux.u_out}
set leaf_clock {}
set leaf_buffers {}
foreach clock [lsort -unique [lmap entry $registers {lindex $entry 1}]] {
    if {[dict exists $muxes $clock]} {
        set root [[find_pin [dict get $muxes $clock] Y] getNet]
    } else {
        set root [find_net $clock]
    }
    set todo [list $root]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [string match clkbuf_* [[$sink getInst] getName]]} {
                foreach output [[$sink getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            }
        }
        set source [driver $net]
        if {$source ne "" && [string match clkbuf_leaf_* [[$source getInst] getName]]} {
            dict set leaf_clock [$net getName] $clock
            dict lappend leaf_buffers $clock $source
        }
    }
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $::leaf_clock [$net getName]]} {
        return ""
    }
    return [dict get $::leaf_clock [$net getName]]
}

# clock pins on the nearest leaf buffer of their clock that drives registers alone
set clock_links {}
foreach entry $registers {
    lassign $entry inst clock scan
    if {![dict exists $leaf_buffers $clock]} {
        error "eco1: [$inst getName] is on clock $clock, which has no leaf buffers"
    }
    set clock_pin [$inst findITerm CLK]
    set best ""
    foreach buffer [dict get $leaf_buffers $clock] {
        set registers_only 1
        foreach load [[$buffer getNet] getITerms] {
            if {$load ne $buffer && ![[[$load getInst] getMaster] isSequential]} {
                set registers_only 0
            }
        }
        set length [distance $buffer $clock_pin]
        if {$registers_only && ($best eq "" || $length < $best_length)} {
            set best $buffer
            set best_length $length
        }
    }
    if {$best eq ""} {
        error "eco1: no leaf buffer of $clock drives registers alone"
    }
    set net [$best getNet]
    $clock_pin connect $net
    dict set touched_nets [$net getName] $net
    set loads [expr {[llength [$net getITerms]] - 1}]
    dict set clock_links [$inst getName] [list [[$best getInst] getName] $loads $best_length]
}

# scan flops
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# the flop whose QN starts the scan path into a net, through the hold buffers on it
proc chain_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

# scan enable and chain position
# A new scan flop takes scan_en from the nearest start flop and goes between two flops of its clock,
# at the link that it lengthens least. The chains' ends stay as they are.
set start_flops [lmap inst [scan_flops] {expr {[dict exists $start [$inst getName]] ? $inst : [continue]}}]
set chain_links {}
foreach entry $registers {
    lassign $entry inst clock scan
    if {!$scan} continue
    set scan_enable [$inst findITerm SE]
    set scan_in [$inst findITerm SI]
    set scan_out [$inst findITerm QN]

    set nearest ""
    foreach flop $start_flops {
        set length [distance [$flop findITerm SE] $scan_enable]
        if {$nearest eq "" || $length < $nearest_length} {
            set nearest $flop
            set nearest_length $length
        }
    }
    set net [[$nearest findITerm SE] getNet]
    $scan_enable connect $net
    dict set touched_nets [$net getName] $net

    set best ""
    foreach flop [scan_flops] {
        if {$flop eq $inst || [clock_of $flop] ne $clock} continue
        set next_in [$flop findITerm SI]
        set link [$next_in getNet]
        if {$link eq "NULL"} continue
        set source [chain_source $link]
        if {$source eq "" || $source eq $inst || [clock_of $source] ne $clock} continue
        set link_driver [driver $link]
        set detour [expr {[distance $link_driver $scan_in] + [distance $scan_out $next_in]
                          - [distance $link_driver $next_in]}]
        if {$best eq "" || $detour < $best_detour} {
            set best $next_in
            set best_source $source
            set best_detour $detour
        }
    }
    if {$best eq ""} {
        error "eco1: no scan chain of clock $clock for [$inst getName]"
    }
    set link [$best getNet]
    $scan_in connect $link
    $best disconnect
    set qn [$scan_out getNet]
    if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $scan_out connect $qn
    }
    $best connect $qn
    dict set touched_nets [$link getName] $link
    dict set touched_nets [$qn getName] $qn
    lappend endpoints [sta_name $best]
    dict set chain_links [$inst getName] [list [$best_source getName] [[$best getInst] getName] $best_detour]
}
foreach entry $registers {
    foreach pin {D SI} {
        set iterm [[lindex $entry 0] findITerm $pin]
        if {$iterm ne "NULL"} {
            lappend endpoints [sta_name $iterm]
        }
    }
}
global_connect

proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# routing of every net whose pins changed
# A repair also takes the wires off the nets that it changes, so every net left without wires goes too.
set rerouted {}
proc route_changes {} {
    foreach net [dict values $::touched_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    foreach net [unrouted_nets] {
        dict set ::touched_nets [$net getName] $net
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::out/eco1_route_drc.rpt -verbose 1
    set ::rerouted [dict merge $::rerouted $::touched_nets]
    set ::touched_nets {}
}
route_changes
extract_parasitics -ext_model_file $rules -for_timing

# checks under their margins
# Sign-off's own extraction read hold up to 6 ps worse than this one, so hold aims at 10 ps as in
# the release's repair round.
set hold_margin 10.0
proc failing_checks {} {
    set failing {}
    dict for {scene slacks} [scene_slacks] {
        lassign $slacks setup hold
        if {$setup ne "" && $setup < 0} {
            lappend failing "$scene setup $setup"
        }
        if {$hold ne "" && $hold < $::hold_margin} {
            lappend failing "$scene hold $hold"
        }
    }
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    if {[string match *VIOLATED* $text]} {
        lappend failing "slew or capacitance"
    }
    return $failing
}

proc new_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start [$inst getName]]} {
            lappend cells [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $cells
}

set failing [failing_checks]
puts "eco1: under the margins after the change: [expr {[llength $failing] ? [join $failing {, }] : "none"}]"

# repair rounds on new cells
# Every start cell is locked and untouchable meanwhile. A cell that the repair adds, resizes or
# moves then takes free sites as the patch's cells do.
for {set round 1} {$round <= 3 && [llength $failing]} {incr round} {
    set cells_before [new_cells]
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            $inst setDoNotTouch 1
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    if {"slew or capacitance" in $failing} {
        repair_design
    }
    if {[lsearch -glob $failing "* setup *"] >= 0} {
        repair_timing -setup -setup_margin 0 -sequence "sizeup,vt_swap,buffer" -skip_last_gasp
    }
    if {[lsearch -glob $failing "* hold *"] >= 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            lassign [lrange [dict get $start [$inst getName]] end-1 end] status dont_touch
            $inst setPlacementStatus $status
            $inst setDoNotTouch $dont_touch
        }
    }

    dict for {name place} $placed {
        lassign $place inst row_y left right
        if {[$block findInst $name] eq "NULL" || [[$inst getMaster] getWidth] != $right - $left
            || [$inst getLocation] ne [list $left $row_y]} {
            free $row_y $left $right
            dict unset placed $name
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] || [dict exists $placed $name]} continue
        lassign [$inst getLocation] x y
        place_new $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + $row_height / 2}]
    }

    route_changes
    extract_parasitics -ext_model_file $rules -for_timing
    set failing [failing_checks]
    puts "eco1: under the margins after repair round $round: [expr {[llength $failing] ? [join $failing {, }] : "none"}]"
    if {[new_cells] eq $cells_before} {
        puts "eco1: repair round $round changed no cell"
        break
    }
}

# fill and checks
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $out/eco1_drc.rpt
set file [open $out/eco1_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set unrouted [llength [unrouted_nets]]
set antenna_faults [check_antennas]

# start cells against their start state
set fillers_added 0
set added {}
set added_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
                     [$inst isDoNotTouch]]
        if {$now ne [dict get $start $name]} {
            error "eco1: start cell $name changed from [dict get $start $name] to $now"
        }
    } elseif {[string match ECO1_FILLER_* $name]} {
        incr fillers_added
    } else {
        dict incr added [[$inst getMaster] getName]
        lappend added_cells $inst
    }
}
set missing 0
dict for {name state} $start {
    if {[$block findInst $name] eq "NULL"} {
        if {![string match FILLER_* $name]} {
            error "eco1: start cell $name was removed"
        }
        incr missing
    }
}
if {$missing != $fillers_removed} {
    error "eco1: $missing start cells are gone, but $fillers_removed fillers were taken out"
}

# figures of the run
puts "eco1: patch of [llength [dict get $patch cells]] cells, [llength [dict get $patch nets]] nets and\
    [llength [dict get $patch reconnect]] reconnections"
dict for {master count} $added {
    puts "eco1: added $count $master"
}
set repair_count [expr {[llength $added_cells] - [llength $new_insts]}]
puts "eco1: cells added [llength $added_cells] ([llength $new_insts] of the patch, $repair_count of the repair);\
    no start cell moved, resized or removed but fillers"
puts "eco1: fillers removed $fillers_removed, added $fillers_added"
puts "eco1: nets rerouted [dict size $rerouted]"
puts "rerouted: [lsort [dict keys $rerouted]]"
puts "eco1: DRC markers $markers, unrouted nets $unrouted, antenna faults $antenna_faults"
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    puts [format "eco1: placed %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {name link} $clock_links {
    lassign $link buffer loads length
    puts [format "eco1: clock of %s from %s, %d loads now, %.2f um away" $name $buffer $loads \
              [expr {double($length) / $dbu}]]
}
dict for {name link} $chain_links {
    lassign $link source next detour
    puts [format "eco1: chain %s -> %s -> %s, detour %.2f um" $source $name $next [expr {double($detour) / $dbu}]]
}
foreach name [lsort -unique $endpoints] {
    set text [format "eco1: endpoint %s setup %.1f ps, hold %.1f ps" $name {*}[endpoint_slacks $name]]
    if {[dict exists $before_endpoints $name]} {
        append text [format " (before %.1f and %.1f ps)" {*}[dict get $before_endpoints $name]]
    }
    puts $text
}
dict for {scene slacks} [scene_slacks] {
    lassign $slacks setup hold
    lassign [dict get $before $scene] setup_before hold_before
    if {$setup eq "" && $setup_before eq ""} continue
    puts [format "eco1: scene %-13s setup %8s ps (before %8s), hold %8s ps (before %8s)" \
              $scene $setup $setup_before $hold $hold_before]
}
puts "eco1: under the margins at the end: [expr {[llength $failing] ? [join $failing {, }] : "none"}]"

# database, DEF and a netlist without the cells that have no timing model (fillers, decaps, taps)
set physical {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
            lappend physical [$master getName]
        }
    }
}
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical $out/final.v.body
set netlist [open $out/final.v w]
puts $netlist "// written by flow/eco1.tcl on the routed database of release 1.1"
set body [open $out/final.v.body]
fcopy $body $netlist
close $body
close $netlist
file delete $out/final.v.body

if {$markers || $unrouted || $antenna_faults} {
    error "eco1: $markers DRC markers, $unrouted unrouted nets and $antenna_faults antenna faults remain\
        (report $out/eco1_drc.rpt)"
}
