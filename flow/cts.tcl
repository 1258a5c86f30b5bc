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
    return
}

proc is_register_clock {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin is_register_clock]
}

# each macro clock pin joins the leaf net of its own tree that is driven nearest to it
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
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no register tree below [$root getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}
unset ::macro_clock_pins

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(TXEQ_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew -setup
report_clock_latency
report_worst_slack -max
report_worst_slack -min
