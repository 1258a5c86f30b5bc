suppress_message STA 1212
set_thread_count 1
set views $::env(HANDOFF_VIEWS)
set out [open $::env(HANDOFF_OUT) w]

# the kit's technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(KIT_LEF_FILES) {
    read_lef $lef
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
        foreach lib $::env(KIT_LIB_FILES) {
            read_liberty $lib
        }
        read_verilog $views/txeq.v
        link_design txeq
        foreach port [get_ports *] {
            puts $out [join [list port [get_name $port] [get_property $port direction]] \t]
        }
        puts $out [join [list instances [llength [get_cells *]]] \t]
        read_spef $views/txeq.spef

        # warnings between the two marks are the constraints' own
        puts "handoff: sdc begin"
        if {[catch {read_sdc $views/txeq_$::env(HANDOFF_MODE).sdc} message]} {
            puts $out [join [list sdc_error $message] \t]
        }
        puts "handoff: sdc end"
        puts $out [join [list clocks {*}[lsort [lmap clock [all_clocks] {get_name $clock}]]] \t]

        foreach side {max min} {
            puts $out [join [list slack $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \t]
        }
    }
}
close $out
