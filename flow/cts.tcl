set block [ord::get_db_block]

# this script runs before and after clock_tree_synthesis, in one session.
if {![info exists ::macro_clock_pins]} {

    # clock nets are routed on M5 and above, so the tree is built with M5 wire
    set_wire_rc -clock -layer M5

    # the flow's own tree arguments, with a skew bound where the configuration sets one
    if {$::env(CTS_MAX_SKEW) ne ""} {
        set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
            -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
            -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW)]
    }

    # the macro gates' fences have served once the cells are placed. The tree step sizes the gates
    # up, and repair may copy them, which the fences would then hold outside them.
    if {$::env(CLOCK_GATING)} {
        set fences {}
        foreach region [$block getRegions] {
            if {[string match gates_* [$region getName]]} {
                lappend fences [$region getName]
            }
        }
        foreach name $fences {
            odb::dbGroup_destroy [$block findGroup $name]
            odb::dbRegion_destroy [$block findRegion $name]
        }
        puts "cts: [llength $fences] macro gate fences removed"
    }

    # the macros' clock pins leave the tree builder, which would give them a tree of their own
    # clocked well ahead of the registers; they join the register trees afterwards. Where the macro's
    # wrapper gates its clock, the gate's clock pin is the sink that leaves, and the macro pin stays
    # on the gate's output.
    set ::macro_clock_pins {}
    set gated 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![get_property [get_property $pin liberty_port] is_clock]} continue
            set iterm [$block findITerm [get_full_name $pin]]
            if {$::env(CLOCK_GATING)} {
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                        set iterm [[$driver getInst] findITerm CLK]
                        incr gated
                    }
                }
            }
            lappend ::macro_clock_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
    puts "cts: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins held back from the tree, $gated of them behind their gates"

    # the controllers' registers leave the tree builder as well and hang on the clock root beside the
    # gate and mux. The tx fast leg's gating check in capture is a half-period check, which release
    # 1.1 passed by only 38 ps with the leg register at the end of the balanced tree.
    set ::controller_roots {}
    set ::controller_clock_pins {}
    if {$::env(CONTROLLER_REGISTERS_ON_ROOT)} {
        foreach controller {u_tx_occ u_fb_occ} {
            set gate_clock [$block findITerm $controller.u_gate.u_icg/CLK]
            dict set ::controller_roots [[$gate_clock getNet] getName] $gate_clock
            foreach leg {u_leg_a u_leg_b} {
                foreach iterm [[$block findInst $controller.u_mux.$leg] getITerms] {
                    set net [$iterm getNet]
                    if {[$iterm isInputSignal] && $net ne "NULL"} {
                        dict set ::controller_roots [$net getName] $iterm
                    }
                }
            }
        }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match {u_tx_occ.*} $name] && ![string match {u_fb_occ.*} $name]} continue
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {![get_property [get_pins $name/[[$iterm getMTerm] getName]] is_register_clock]} continue
                set root [[$iterm getNet] getName]
                if {![dict exists $::controller_roots $root]} {
                    error "cts: $name is clocked by $root, which reaches neither gate nor mux of its controller"
                }
                lappend ::controller_clock_pins $iterm $root
                $iterm disconnect
            }
        }
        puts "cts: [expr {[llength $::controller_clock_pins] / 2}] controller registers held back from the tree"
    }
    return
}

# Every figure below is the late arrival of the rising edge of the pin's own functional clock at the
# slow corner, derated by the mode's constraints, as the clock tree check reads it. get_property
# arrival_max_rise takes the latest over every scene of every mode and every clock, which behind the
# controllers is scan_clk through the mux leg in capture.
proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    set functional {}
    set any {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        lappend any $late
        if {![string match scan_clk* $clock]} {
            lappend functional $late
        }
    }
    if {[llength $functional]} {
        return [tcl::mathfunc::max {*}$functional]
    }
    if {[llength $any]} {
        return [tcl::mathfunc::max {*}$any]
    }
    error "cts: no clock arrives at [get_full_name $pin]"
}

proc is_register_clock {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin is_register_clock]
}

# each macro clock pin gets a buffer of its own beside the leaf buffer of its tree that is nearest to
# it, driven from the same net as that leaf buffer, so it keeps the registers' depth. On a leaf net the
# macro's pin and wire slowed the registers' edges past the clock slew limit.
foreach {iterm root} $::macro_clock_pins {
    set leaves {}
    set todo [list $root]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        set has_registers 0
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set master [[$sink getInst] getMaster]
            if {[string match {clkbuf*} [[$sink getInst] getName]] || [string match {clkinv*} [[$sink getInst] getName]]} {
                foreach output [[$sink getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            } elseif {[is_register_clock $sink]} {
                set has_registers 1
            }
        }
        if {$has_registers} {
            lappend leaves $net
        }
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_driver [$driver getInst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no register tree below [$root getName] for [[$iterm getInst] getName]"
    }
    set parent "NULL"
    foreach input [$best_driver getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    $iterm connect $parent

    # a macro's clock gate takes the place of a leaf buffer, so its macro pin keeps the registers' depth.
    # The wrapper's gate is sized up, since a macro clock pin loads it with 25 fF (an ICGx1 put the pin
    # 150 ps behind the registers). Where the pin still comes more than 10 ps after the registers of
    # the leaf beside it, the gate moves one level up the tree.
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
        set macro_pin ""
        foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isBlock]} {
                set macro_pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
            }
        }
        estimate_parasitics -placement
        set total 0.0
        set count 0
        foreach sink [$best getITerms] {
            if {[$sink isInputSignal] && [is_register_clock $sink]} {
                set total [expr {$total + [late_arrival [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]]}]
                incr count
            }
        }
        set target [expr {$total / $count}]
        set late [expr {[late_arrival $macro_pin] - $target}]
        set level [$parent getName]
        set upper "NULL"
        foreach driver [$parent getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [string match clk* [[$driver getInst] getName]]} {
                    set upper [$input getNet]
                }
            }
        }
        if {$late > 10.0 && $upper ne "NULL"} {
            $iterm disconnect
            $iterm connect $upper
            estimate_parasitics -placement
            set higher [expr {[late_arrival $macro_pin] - $target}]
            if {abs($higher) < abs($late)} {
                set late $higher
                set level [$upper getName]
            } else {
                $iterm disconnect
                $iterm connect $parent
            }
        }
        puts [format "cts: %s below %s, macro pin %+.1f ps from the registers beside it" $pin_name $level $late]
        continue
    }
    lassign [$best_driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [[$best_driver getMaster] getName] -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_macro -net_name clknet_macro]
    puts "cts: $pin_name on a buffer of its own below [$parent getName], beside [$best_driver getName]"
}

# the controller registers of each clock share one buffer on the net that clocks their gate, or the
# mux leg of their clock. A register straight on the clock port would meet the port with no buffer.
set loads {}
foreach {iterm root} $::controller_clock_pins {
    set net [[dict get $::controller_roots $root] getNet]
    $iterm connect $net
    dict lappend loads $root [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set dbu [$block getDbUnitsPerMicron]
dict for {root pins} $loads {
    set gate [[dict get $::controller_roots $root] getInst]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_controller_$root -net_name clknet_controller_$root
    puts "cts: [llength $pins] controller registers of $root on a buffer beside [$gate getName]"
}
global_connect
unset ::macro_clock_pins ::controller_clock_pins ::controller_roots

# port budgets follow the tree, so every mode's constraints are read again and repaired at both corners
source $::env(TXEQ_FLOW_DIR)/modes.tcl
source $::env(TXEQ_FLOW_DIR)/report_port_skew.tcl
estimate_parasitics -placement
read_signoff_modes
estimate_parasitics -placement

# Repair is kept off the nets between the input ports and their buffers. It had hung two of
# tx_rst_n's synchronizer pins straight on the port net, which sign-off's port_buffers item fails.
if {$::env(PORT_BUFFER_DONT_TOUCH)} {
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] ne "input"} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[[$iterm getInst] getMaster] getName]
            }
        }
        if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} {
            $net setDoNotTouch 1
        }
    }
}

# the clock of a net through buffers and inverters, and whether it arrives inverted
proc clock_source {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
            return [list [expr {$driver eq "" ? [$net getName] : [$driver getName]}] $inverted]
        }
        set inverted [expr {$inverted ^ ($kind eq "INV")}]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# a group gate takes its clock at a leaf, so its registers come one gate and one subtree after the
# free registers of their clock (hclk's gated registers 50 to 140 ps late). Each gate whose registers'
# mean arrival is more than 15 ps after that of its clock's free registers moves up the tree, one
# level at a time while that brings it nearer.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}
proc driver_input_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return "NULL"
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return "NULL"
}
proc raise_group_gates {} {
    set block [ord::get_db_block]
    set sinks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {![is_register_clock $iterm]} continue
            set source [lindex [clock_source [$iterm getNet]] 0]
            dict lappend sinks $source [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    set raised 0
    dict for {source pins} $sinks {
        set gate [$block findInst $source]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} continue
        if {[string match {u_tx_occ.*} $source] || [string match {u_fb_occ.*} $source]} continue
        set clock_pin [$gate findITerm CLK]
        set root [lindex [clock_source [$clock_pin getNet]] 0]
        if {![dict exists $sinks $root]} continue
        set target [mean_arrival [dict get $sinks $root]]
        set late [expr {[mean_arrival $pins] - $target}]
        set start $late
        while {$late > 15.0} {
            set net [$clock_pin getNet]
            set upper [driver_input_net $net]
            if {$upper eq "NULL"} break
            $clock_pin disconnect
            $clock_pin connect $upper
            estimate_parasitics -placement
            set higher [expr {[mean_arrival $pins] - $target}]
            if {abs($higher) >= abs($late)} {
                $clock_pin disconnect
                $clock_pin connect $net
                estimate_parasitics -placement
                break
            }
            set late $higher
        }
        if {$late != $start} {
            incr raised
            puts [format "cts: %s %d registers from %+.1f to %+.1f ps of the free registers of %s" $source [llength $pins] $start $late $root]
        } elseif {$start > 15.0} {
            puts [format "cts: %s %d registers stay %+.1f ps after the free registers of %s" $source [llength $pins] $start $root]
        }
    }
    puts "cts: $raised group gates moved up their trees"
    estimate_parasitics -placement
}

# group gates and port registers are judged in func
if {$::env(CLOCK_GATING) || $::env(BALANCE_PORT_REGISTERS)} {
    set_mode func
}
if {$::env(CLOCK_GATING)} {
    raise_group_gates
}

# port registers by clock
foreach {clock ports direction} {
    tx_clk {wave_data* wave_valid prof_sel* prof_strobe} in
    tx_clk {dac_a_* dac_b_*} out
    fb_clk {fb_data* fb_valid} in
    hclk {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn} in
    hclk {hreadyout hresp hrdata*} out
} {
    dict lappend port_pins $clock {*}[port_register_clock_pins [get_ports $ports] $direction]
}

# The port search also ends at the enables of the register block's gates, whose clock pins came up
# to 113 ps ahead of the hclk port registers, and at registers behind both an input and an output.
# Each register clock pin is taken once, as the clock tree check takes it.
dict for {clock pins} $port_pins {
    set names [lsort -unique [lmap pin $pins {get_full_name $pin}]]
    dict set port_pins $clock [lmap name $names {
        set pin [get_pins $name]
        if {![get_property $pin is_register_clock]} continue
        set pin
    }]
}

# port registers more than 15 ps from their group's mean arrival move to the leaf net of the nearest
# port register of the group that is within 8 ps of it and clocked through the same gate. The tree
# builder hung the profile select flops on a leaf 43 ps after the other west registers, against the
# 25 ps that the budgets allow.
if {$::env(BALANCE_PORT_REGISTERS)} {
    set moved 0
    dict for {clock pins} $port_pins {
        set arrivals {}
        set clocked {}
        foreach pin $pins {
            if {$clock ni [lmap name [get_property $pin clocks] {get_name $name}]} continue
            lappend clocked $pin
            lappend arrivals [late_arrival $pin]
        }
        set pins $clocked
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set on_time {}
        set off_time {}
        foreach pin $pins arrival $arrivals {
            set iterm [sta::sta_to_db_pin $pin]
            if {abs($arrival - $mean) <= 8.0} {
                lappend on_time $iterm
            } elseif {abs($arrival - $mean) > 15.0} {
                lappend off_time $iterm
            }
        }
        # a leaf takes a few moved registers at most, and a move that leaves the register farther from
        # the mean is undone: moved in numbers onto one leaf, the register block's staging registers
        # came 150 ps late
        set added {}
        set tried {}
        foreach iterm $off_time {
            lassign [$iterm getAvgXY] found x y
            set best ""
            set source [clock_source [$iterm getNet]]
            foreach other $on_time {
                set net [$other getNet]
                if {[clock_source $net] ne $source} continue
                if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 8} continue
                lassign [$other getAvgXY] found other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend tried $iterm [$iterm getNet] [expr {abs([late_arrival $pin] - $mean)}]
            $iterm disconnect
            $iterm connect $best
            dict incr added [$best getName]
        }
        estimate_parasitics -placement
        foreach {iterm net before} $tried {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {abs([late_arrival $pin] - $mean) < $before} {
                incr moved
            } else {
                $iterm disconnect
                $iterm connect $net
            }
        }
        estimate_parasitics -placement
    }
    puts "cts: $moved port registers moved to leaves nearer their group's mean arrival"
    estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose

# after repair and legalizing the register block's gates came 130 to 155 ps after the free hclk
# registers, so the gates are judged once more
if {$::env(CLOCK_GATING)} {
    raise_group_gates
}

estimate_parasitics -placement
report_clock_latency
report_signoff_modes
report_port_skew

# the clock tree check's figures in the same reading: insertion and skew over every sink behind each
# controller, gated registers and macro clock pins included, and each clock's port registers about
# their mean. Only the parasitics differ from the check's, placement estimates against its own.
set clock_sinks {}
foreach pin [all_registers -clock_pins] {
    dict set clock_sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [llength [get_property $pin clocks]]} {
            dict set clock_sinks [get_full_name $pin] $pin
        }
    }
}
foreach {clock controller} {tx_clk u_tx_occ fb_clk u_fb_occ} {
    set arrivals {}
    foreach pin [dict values $clock_sinks] {
        if {[string match $controller.* [get_full_name $pin]]} continue
        if {$clock ni [lmap name [get_property $pin clocks] {get_name $name}]} continue
        lappend arrivals [late_arrival $pin]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "cts: %s, %d sinks behind %s: insertion %.1f ps, skew %.1f ps (%.1f to %.1f ps), late at the slow corner" \
        $clock [llength $arrivals] $controller $latest [expr {$latest - $earliest}] $earliest $latest]
}
dict for {clock pins} $port_pins {
    set arrivals {}
    foreach pin $pins {
        if {$clock ni [lmap name [get_property $pin clocks] {get_name $name}]} continue
        lappend arrivals [late_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "cts: %s port registers: %d, mean arrival %.1f ps, spread %+.1f to %+.1f ps, late at the slow corner" \
        $clock [llength $arrivals] $mean [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
}
