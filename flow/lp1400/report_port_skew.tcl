# clock arrival at the registers behind each port group, against their own mean, in every scene of func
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

proc clock_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc report_port_skew {} {
    set groups [list \
        tx_clk [concat [port_register_clock_pins [get_ports {wave_data* wave_valid prof_sel* prof_strobe}] in] \
                       [port_register_clock_pins [get_ports {dac_a_* dac_b_*}] out]] \
        fb_clk [port_register_clock_pins [get_ports {fb_data* fb_valid}] in] \
        hclk [concat [port_register_clock_pins [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}] in] \
                     [port_register_clock_pins [get_ports {hreadyout hresp hrdata*}] out]]]
    set_mode func
    foreach corner $::env(CORNERS) {
        foreach {clock pins} $groups {
            set times {}
            foreach pin $pins {
                set time [clock_arrival $pin $corner $clock]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {![llength $times]} {
                puts "ports: $clock $corner no registers found"
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set spread 0.0
            foreach time $times {
                set spread [expr {max($spread, abs($time - $mean))}]
            }
            puts [format "ports: %-6s %-4s %4d registers, mean arrival %.1f ps, farthest %.1f ps from it, range %.1f to %.1f ps" \
                $clock $corner [llength $times] $mean $spread [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
}
