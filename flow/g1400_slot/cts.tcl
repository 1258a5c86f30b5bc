set block [ord::get_db_block]

# this script runs before and after clock_tree_synthesis, in one session.
if {![info exists ::macro_clock_pins]} {

    # clock nets are routed on M5 and above, so the tree is built with M5 wire
    set_wire_rc -clock -layer M5

    # the macros' clock pins leave the tree builder, which would give them a tree of their own
    # clocked well ahead of the registers; they join the register trees afterwards.
    set ::macro_clock_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![get_property [get_property $pin liberty_port] is_clock]} continue
            set iterm [$block findITerm [get_full_name $pin]]
            lappend ::macro_clock_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
    puts "cts: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins held back from the tree"

    # the controllers' registers leave the tree builder as well and hang on the clock root beside the
    # gate and mux. The tx fast leg's gating check in capture is a half-period check, which a leg
    # register at the end of the balanced tree (about 250 ps late) misses at 714 ps.
    set ::controller_roots {}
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
    set ::controller_clock_pins {}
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
    return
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
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
report_signoff_modes
report_port_skew
