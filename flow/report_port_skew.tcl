# the tree steps of the gated flows move port registers by this search, so it stays as it is: every
# endpoint of the ports' fanout, gate enables and repeats included
proc port_register_clock_pins {ports direction} {
    if {$direction eq "in"} {
        set ends [get_fanout -from $ports -endpoints_only]
    } else {
        set ends [get_fanin -to $ports -startpoints_only]
    }
    set pins {}
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} {
            lappend pins [get_full_name $clock_pin]
        }
    }
    return [get_pins [lsort -unique $pins]]
}

# port registers as the clock tree check counts them: each register clock pin once, on the group's own
# clock, so the gates' clock pins and the reset synchronizers of other domains are left out
proc port_group_registers {clock ports direction} {
    set names {}
    foreach pin [port_register_clock_pins [get_ports $ports] $direction] {
        if {![get_property $pin is_register_clock]} continue
        if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
        lappend names [get_full_name $pin]
    }
    return [lsort -unique $names]
}

# Late arrival of the rising edge of the group's clock in one scene, derated as the constraints say.
# get_property arrival_max_rise would take the latest over every loaded scene and clock, which behind
# the controllers is scan_clk in capture. OpenROAD's with_output_to_variable misses this report, so
# the timer's own redirection is used.
proc port_clock_arrival {pin scene clock} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    set late {}
    foreach {match name early time} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        if {$name eq $clock} {
            lappend late $time
        }
    }
    if {![llength $late]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$late]
}

proc report_port_skew {} {
    set_mode func
    set groups {
        tx_clk {wave_data* wave_valid prof_sel* prof_strobe} in
        tx_clk {dac_a_* dac_b_*} out
        fb_clk {fb_data* fb_valid} in
        hclk {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn} in
        hclk {hreadyout hresp hrdata*} out
    }
    set registers {}
    foreach {clock ports direction} $groups {
        dict lappend registers $clock {*}[port_group_registers $clock $ports $direction]
    }
    foreach corner $::env(CORNERS) {
        dict for {clock names} $registers {
            set times {}
            foreach name [lsort -unique $names] {
                set time [port_clock_arrival [get_pins $name] $corner $clock]
                if {$time ne ""} {
                    lappend times $time $name
                }
            }
            if {![llength $times]} {
                puts "ports: $clock $corner no registers found"
                continue
            }
            set total 0.0
            foreach {time name} $times {
                set total [expr {$total + $time}]
            }
            set count [expr {[llength $times] / 2}]
            set mean [expr {$total / $count}]
            set low 0.0
            set high 0.0
            set worst 0.0
            foreach {time name} $times {
                set offset [expr {$time - $mean}]
                set low [expr {min($low, $offset)}]
                set high [expr {max($high, $offset)}]
                if {abs($offset) >= abs($worst)} {
                    set worst $offset
                    set worst_name $name
                }
            }
            puts [format "ports: %-6s %-4s %4d registers, mean arrival %.1f ps, spread %+.1f to %+.1f ps (worst %s), late rising edge" \
                $clock $corner $count $mean $low $high $worst_name]
        }
    }
}
