package require json
set_thread_count 1

# the corner's kit files, the routed layout and its extraction
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[file extension $::env(LAYOUT)] eq ".v"} {
    read_verilog $::env(LAYOUT)
    link_design txeq
} else {
    read_def $::env(LAYOUT)
}
read_spef $::env(SPEF)

# the mode's constraints after the tree, on propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set mode [regsub {^txeq_} [file rootname [file tail $::env(SDC)]] {}]
set corner $::env(CORNER)
puts "gate enables: $::env(LAYOUT), $mode mode, $corner corner, $::env(SPEF)"

set out [open $::env(OUT) w]
set failures 0
proc record {fields} {
    puts $::out [join [list $::mode $::corner {*}$fields] \t]
    if {[lindex $fields end-1] eq "FAIL"} {
        puts "gate enables: FAIL $::mode $::corner [lindex $fields 0] [lindex $fields 3]: [lindex $fields end]"
        incr ::failures
    }
}

# gate list: group gates, then macro gates
set file [open $::env(GATES)]
set gates [json::json2dict [read $file]]
close $file
set entries {}
foreach {key kind} {groups group macros macro} {
    if {![dict exists $gates $key]} {
        puts "gate enables: FAIL no $key in $::env(GATES)"
        incr failures
        continue
    }
    foreach entry [dict get $gates $key] {
        if {[catch {dict get $entry gate} instance] || [catch {dict get $entry name} name]
            || [catch {dict get $entry domain} domain]} {
            puts "gate enables: FAIL unparsed $key entry in $::env(GATES): $entry"
            incr failures
            continue
        }
        lappend entries [list $name $kind $domain $instance]
    }
}

# the test enable is timed in shift alone; elsewhere scan_en is held low
set test_pins [expr {$mode eq "shift" ? {SE} : {}}]

foreach entry $entries {
    lassign $entry name kind domain instance
    set escaped [string map {[ \\[ ] \\]} $instance]
    set cell [get_cells -quiet $escaped]
    if {[llength $cell] != 1 || [get_full_name $cell] ne $instance} {
        record [list $name $kind $domain $instance ENA setup - - - - FAIL "no such instance"]
        continue
    }
    if {[get_pins -quiet $escaped/ENA] eq "" || [get_pins -quiet $escaped/GCLK] eq ""} {
        record [list $name $kind $domain $instance ENA setup - - - - FAIL \
                    "[get_property $cell ref_name] is not a clock gate"]
        continue
    }
    foreach pin_name [list ENA {*}$test_pins] {
        set pin [get_pins $escaped/$pin_name]
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            # macro gates are off the chains, so their test enable is tied low
            set verdict [expr {$pin_name eq "SE" && $kind eq "macro" && $value == 0 ? "tied" : "FAIL"}]
            record [list $name $kind $domain $instance $pin_name setup - - - - $verdict "held at $value"]
            continue
        }
        foreach {delay check} {max setup min hold} {
            set path [lindex [find_timing_paths -to $pin -path_delay $delay -sort_by_slack] 0]
            if {$path eq "" || abs([get_property $path slack]) > 1e6} {
                record [list $name $kind $domain $instance $pin_name $check - - - - FAIL "no $check check"]
                continue
            }
            set slack [format %.1f [get_property $path slack]]
            set start [get_full_name [get_property $path startpoint]]
            regsub {/[^/]+$} $start {} start
            set launch [get_property $path startpoint_clock]
            set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
            set capture [get_name [get_property $path endpoint_clock]]
            set verdict [expr {$slack < 0 ? "VIOLATED" : "met"}]
            record [list $name $kind $domain $instance $pin_name $check $slack $start $launch $capture \
                        $verdict [$path check_role]]
        }
    }
}
close $out

puts "gate enables: $mode $corner: [llength $entries] gates, $failures failed"
exit [expr {$failures > 0}]
