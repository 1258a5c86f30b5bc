# the three sign-off modes as timing scenes at each corner. func takes over the stage's own mode and
# its scenes, since the first mode that is named replaces the default one.
proc read_signoff_modes {} {
    set ::clock_tree_built 1
    foreach mode {func shift capture} {
        set_mode $mode
        if {$mode ne "func"} {
            foreach corner $::env(CORNERS) {
                define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
            }
        }
        # port delays follow the registers' mean clock arrival in this mode's own scenes
        set_propagated_clock [all_clocks]
        read_sdc -mode $mode $::env(TXEQ_CONSTRAINTS)/txeq_$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc report_signoff_modes {} {
    foreach mode {func shift capture} {
        foreach corner $::env(CORNERS) {
            set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
            foreach side {max min} check {setup hold} {
                with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format end -group_path_count 1}
                set worst ""
                foreach line [split $text \n] {
                    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                        }
                    }
                }
                puts [format "timing: %-7s %-4s %-5s worst %s ps" $mode $corner $check $worst]
            }
        }
    }
}
