source [file join [file dirname [info script]] load_timing.tcl]

# the specification's targets: insertion and skew at SS, port registers at SS and FF
set insertion_limit 350.0
set skew_limit 80.0
set spread_limit 25.0
set slow [expr {$::env(CORNER) eq "SS"}]

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "clock tree: pass  $text"
    } else {
        puts "clock tree: FAIL  $text"
        incr ::failures
    }
}

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# the register's own clock pin, for a pin of a register
proc register_clock_pin {pin} {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $candidate is_register_clock]} {
            return $candidate
        }
    }
    return ""
}

# late arrivals, with the constraints' 5% derate, in ps
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# a clock reached through its controller needs the tree's buffers, or the figures mean nothing
if {![llength [get_cells -quiet clkbuf_*]]} {
    check 0 "no clock tree in $::env(DEF) (no clkbuf_ cells)"
    puts "clock tree: $failures failed"
    exit 1
}

# sinks: register clock pins and the macros' clock pins
set block [ord::get_db_block]
set found {}
foreach pin [all_registers -clock_pins] {
    dict set found [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [llength [get_property $pin clocks]]} {
            dict set found [get_full_name $pin] $pin
        }
    }
}
set sinks [dict values $found]

# insertion over every sink, the controller included. Skew is held within two groups: the sinks behind
# the controller's gate and mux, and the controller's own registers, which share no path with them and
# may hang on the clock root beside the gate.
foreach clock {tx_clk fb_clk} {
    set controller [dict get {tx_clk u_tx_occ fb_clk u_fb_occ} $clock]
    set groups [dict create behind {} own {}]
    foreach pin $sinks {
        if {$clock ni [clock_names $pin]} continue
        set group [expr {[string match $controller.* [get_full_name $pin]] ? "own" : "behind"}]
        dict lappend groups $group [list [arrival $pin] [get_full_name $pin]]
    }
    set all [lsort -real -index 0 [concat [dict get $groups behind] [dict get $groups own]]]
    if {![llength [dict get $groups behind]]} {
        check 0 "$clock reaches no register behind $controller"
        continue
    }
    lassign [lindex $all 0] earliest earliest_pin
    lassign [lindex $all end] latest latest_pin
    set text [format "%s, %d sinks: insertion %.1f ps (latest %s), spread %.1f ps from %s at %.1f ps" \
        $clock [llength $all] $latest $latest_pin [expr {$latest - $earliest}] $earliest_pin $earliest]
    if {$slow} {
        check [expr {$latest <= $insertion_limit}] "$text; limit $insertion_limit ps"
    } else {
        puts "clock tree: info  $text"
    }
    foreach group {behind own} label [list "behind $controller" "of $controller itself"] {
        set arrivals [lsort -real -index 0 [dict get $groups $group]]
        if {![llength $arrivals]} continue
        lassign [lindex $arrivals 0] first first_pin
        lassign [lindex $arrivals end] last last_pin
        set text [format "%s, %d sinks %s: skew %.1f ps (%.1f to %.1f ps, latest %s)" $clock [llength $arrivals] \
            $label [expr {$last - $first}] $first $last $last_pin]
        if {$slow} {
            check [expr {$last - $first <= $skew_limit}] "$text; limit $skew_limit ps"
        } else {
            puts "clock tree: info  $text"
        }
    }
}

# port registers, found from the timing paths of each port group
set groups {
    tx_clk "wave and profile inputs" from {wave_data* wave_valid prof_sel* prof_strobe}
    tx_clk "DAC outputs" to {dac_a_data* dac_a_mode* dac_b_data* dac_b_mode*}
    fb_clk "feedback inputs" from {fb_data* fb_valid}
    hclk "AHB inputs" from {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}
    hclk "AHB outputs" to {hreadyout hresp hrdata*}
}
set registers {}
foreach {clock name direction ports} $groups {
    if {$direction eq "from"} {
        set paths [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 1000000 \
                       -endpoint_path_count 1]
        set ends [lmap path $paths {get_property $path endpoint}]
    } else {
        set paths [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 1000000 \
                       -endpoint_path_count 1000000 -unique_paths_to_endpoint]
        set ends [lmap path $paths {get_property $path startpoint}]
    }
    set found {}
    set elsewhere {}
    foreach pin $ends {
        if {[get_cells -quiet -of_objects $pin] eq ""} continue
        set clock_pin [register_clock_pin $pin]
        if {$clock_pin eq ""} continue
        # reset synchronizers of other domains, bounded by a maximum delay and no port budget
        if {$clock ni [clock_names $clock_pin]} {
            dict set elsewhere [get_full_name $clock_pin] 1
            continue
        }
        dict set found [get_full_name $clock_pin] $clock_pin
        dict set registers $clock [get_full_name $clock_pin] $clock_pin
    }
    set text [format "%s: %d registers on %s" $name [dict size $found] $clock]
    if {[dict size $elsewhere]} {
        append text [format ", %d on other clocks set aside" [dict size $elsewhere]]
    }
    puts "clock tree: info  $text"
}

# each clock's port registers about their own mean
foreach clock {tx_clk fb_clk hclk} {
    if {![dict exists $registers $clock]} {
        check 0 "$clock has no port registers"
        continue
    }
    set times {}
    dict for {name pin} [dict get $registers $clock] {
        lappend times [arrival $pin] $name
    }
    set total 0.0
    foreach {time name} $times {
        set total [expr {$total + $time}]
    }
    set mean [expr {$total / ([llength $times] / 2)}]
    set worst 0.0
    set low 0.0
    set high 0.0
    foreach {time name} $times {
        set offset [expr {$time - $mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        if {abs($offset) >= abs($worst)} {
            set worst $offset
            set worst_name $name
        }
    }
    check [expr {abs($worst) <= $spread_limit}] \
        [format "%s port registers: %d, mean arrival %.1f ps, spread %+.1f to %+.1f ps (worst %s); limit %.0f ps" \
             $clock [expr {[llength $times] / 2}] $mean $low $high $worst_name $spread_limit]
}

puts "clock tree: $failures failed"
exit [expr {$failures > 0}]
