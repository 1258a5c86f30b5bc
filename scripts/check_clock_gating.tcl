source [file join [file dirname [info script]] load_timing.tcl]

set failures 0
proc report {verdict text} {
    puts "clock gating: $verdict  $::mode $::env(CORNER) $text"
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

# arcs that a constraint disables, as instance and pin
sta::redirect_string_begin
report_disabled_edges
set disabled_report [sta::redirect_string_end]
set disabled {}
foreach line [split $disabled_report \n] {
    if {![string match *constraint* $line]} continue
    set fields [split [regsub -all {\s+} [string trim $line] " "]]
    if {[string match */* [lindex $fields 1]]} {
        dict set disabled [lindex $fields 1] 1
    } else {
        dict set disabled [lindex $fields 0]/[lindex $fields 1] 1
    }
}

# the gate's enable must be timed in every mode, since a gate held open passes no edge in the timer.
# The test enable is tied low, and a mux select may be fixed by the mode's case analysis.
set checks {
    u_gate.u_icg/ENA timed
    u_gate.u_icg/SE static
    u_mux.u_leg_a/B either
    u_mux.u_leg_b/B either
}
set pins {}
foreach controller {u_tx_occ u_fb_occ} {
    foreach {name rule} $checks {
        set pin_name $controller.$name
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            report FAIL "$pin_name: no such pin"
            continue
        }
        lappend pins $pin
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            if {$rule eq "timed"} {
                report FAIL "$pin_name: held at $value, so the gate is not timed"
            } else {
                report info "$pin_name: held at $value in this mode, no check"
            }
            continue
        }
        if {[dict exists $disabled $pin_name]} {
            report FAIL "$pin_name: disabled by set_disable_timing, not timed"
            continue
        }
        if {$rule eq "static"} {
            report FAIL "$pin_name: not held low"
            continue
        }
        set text "$pin_name:"
        set verdict pass
        foreach {delay check} {max setup min hold} {
            set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
            if {$path eq "" || abs([get_property $path slack]) > 1e6} {
                append text " no $check check,"
                set verdict FAIL
                continue
            }
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            regsub {/[^/]+$} $start {} start
            append text [format " %s %+.1f ps from %s," [$path check_role] $slack $start]
            if {$slack < 0} {
                set verdict FAIL
            }
        }
        report $verdict [string trimright $text ,]
    }
}

# the paths themselves, for the record
if {[info exists ::env(REPORT)] && [llength $pins]} {
    report_checks -to $pins -path_delay min_max -format full_clock_expanded > $::env(REPORT)
}

puts "clock gating: $mode $::env(CORNER): $failures failed"
exit [expr {$failures > 0}]
