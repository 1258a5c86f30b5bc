suppress_message STA 1212
set_thread_count 1
set views $::env(HANDOFF_VIEWS)
set out [open $::env(HANDOFF_OUT) w]

# each step's wall time goes to the log, so that a slow read shows where its time goes
proc timed {label script} {
    set start [clock milliseconds]
    set code [catch {uplevel 1 $script} result options]
    puts "handoff: time [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s $label"
    flush stdout
    return -options $options $result
}

# the kit's technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(KIT_LEF_FILES) {
    read_lef $lef
}

# slack of a path end, and whether a bound or a clock check times it. The next search frees the
# path ends of this one, so each is read at once.
proc path_figures {end} {
    set kind check
    set bound ""
    if {[$end is_path_delay]} {
        # with -ignore_clock_latency the required time and the check's margin add up to the bound alone
        set kind bound
        set bound [format %.3f [expr {([$end data_required_time] + [$end margin]) * 1e12}]]
    }
    list [get_property $end slack] $kind $bound
}

# the worst path of each clock through a pin of the block: at an input by the receiving clock, at
# an output by the launching one
proc report_paths {out name direction filter side} {
    set found {}
    if {$direction eq "input"} {
        foreach clock [all_clocks] {
            foreach end [find_timing_paths {*}$filter -to $clock -path_delay $side -group_path_count 1] {
                lappend found [get_name $clock] [path_figures $end]
            }
        }
    } else {
        foreach end [find_timing_paths {*}$filter -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
            lappend found [get_name [get_property $end startpoint_clock]] [path_figures $end]
        }
    }
    set worst {}
    foreach {clock figures} $found {
        if {![dict exists $worst $clock] || [lindex $figures 0] < [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock $figures
        }
    }
    dict for {clock figures} $worst {
        lassign $figures slack kind bound
        puts $out [join [list path $name $clock $side $kind $bound $slack] \t]
    }
}

switch $::env(HANDOFF_READ) {
    abstract {
        # the block's abstract, as a block among the kit's cells
        read_lef $views/txeq.lef
        set master [[ord::get_db] findMaster txeq]
        set micron [[ord::get_db_tech] getDbUnitsPerMicron]
        puts $out [join [list macro [$master getName] [$master getType] \
                             [expr {double([$master getWidth]) / $micron}] \
                             [expr {double([$master getHeight]) / $micron}]] \t]
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                        expr {double($value) / $micron}
                    }]
                    puts $out [join [list lef_pin [$term getName] [string tolower [$term getIoType]] \
                                         [$term getSigType] [[$box getTechLayer] getName] {*}$rect] \t]
                }
            }
        }

        # every Liberty model, one library each
        foreach file [lsort [glob -nocomplain $views/txeq_*_*.lib]] {
            set library [file rootname [file tail $file]]
            read_liberty $file
            set cell [get_lib_cells -quiet $library/txeq]
            if {$cell eq ""} {
                puts $out [join [list model $library missing] \t]
                continue
            }
            puts $out [join [list model $library [get_property $cell area]] \t]
            foreach pin [get_lib_pins -of_objects $cell] {
                if {[$pin is_bus]} continue
                puts $out [join [list model_pin $library [get_name $pin] [get_property $pin direction]] \t]
            }
        }
    }
    timing {
        # the netlist on the corner's cells, with the extraction and the mode's constraints
        timed "read Liberty" {
            foreach lib $::env(KIT_LIB_FILES) {
                read_liberty $lib
            }
        }
        timed "read netlist" {read_verilog $views/txeq.v}
        timed "link" {link_design txeq}
        foreach port [get_ports *] {
            puts $out [join [list port [get_name $port] [get_property $port direction]] \t]
        }
        puts $out [join [list instances [llength [get_cells *]]] \t]
        timed "read SPEF" {read_spef $views/txeq.spef}

        # warnings between the two marks are the constraints' own
        puts "handoff: sdc begin"
        timed "read constraints" {
            if {[catch {read_sdc $views/txeq_$::env(HANDOFF_MODE).sdc} message]} {
                puts $out [join [list sdc_error $message] \t]
            }
        }
        puts "handoff: sdc end"
        puts $out [join [list clocks {*}[lsort [lmap clock [all_clocks] {get_name $clock}]]] \t]

        foreach side {max min} {
            timed "worst slack $side (the first update for max)" {
                puts $out [join [list slack $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \t]
            }
        }
        flush $out

        # the block's own timing at the pins that the chip lines cover
        foreach name $::env(HANDOFF_EXCEPTION_PORTS) {
            set port [get_ports $name]
            set direction [get_property $port direction]
            set filter [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
            foreach side {max min} {
                timed "paths $name $side" {report_paths $out $name $direction $filter $side}
                flush $out
            }
        }

        # clock arrival at the reference registers of those pins' budgets
        timed "reference arrivals" {
            foreach pin $::env(HANDOFF_REFERENCE_PINS) {
                set values {}
                foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
                    lappend values [get_property [get_pins $pin] $property]
                }
                puts $out [join [list reference $pin {*}$values] \t]
            }
        }
    }
    chip {
        # the block as its abstract and its Liberty model of the mode and corner, placed in a chip
        read_lef $views/txeq.lef
        foreach lib $::env(KIT_LIB_FILES) {
            read_liberty $lib
        }
        read_liberty $views/txeq_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER).lib
        read_verilog $::env(HANDOFF_CHIP_NETLIST)
        link_design $::env(HANDOFF_CHIP_TOP)
        read_sdc $::env(HANDOFF_CHIP_SDC)

        # the integration notes' lines, on the instance and on the chip's clocks at its pins
        if {$::env(HANDOFF_LINES) ne ""} {
            set txeq_instance $::env(HANDOFF_INSTANCE)
            set txeq_mode $::env(HANDOFF_MODE)
            foreach {name clock} $::env(HANDOFF_CHIP_CLOCKS) {
                set $name $clock
            }
            puts "handoff: lines begin"
            if {[catch {source $::env(HANDOFF_LINES)} message]} {
                puts $out [join [list lines_error $message] \t]
            }
            puts "handoff: lines end"
        }

        foreach name $::env(HANDOFF_EXCEPTION_PORTS) {
            set pin [get_pins $::env(HANDOFF_INSTANCE)/$name]
            foreach side {max min} {
                report_paths $out $name [get_property $pin direction] [list -through $pin] $side
            }
        }
    }
}
close $out
