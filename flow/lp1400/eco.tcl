set_thread_count $::env(THREADS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(TXEQ_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TXEQ_FLOW_DIR)/modes.tcl

# every mode at both corners, on extracted wires
extract_parasitics -ext_model_file $rules -for_timing
read_signoff_modes

# scan_en is constant in every sign-off mode, so the repair does not see the slew on its buffer tree,
# while sign-off still holds that net to the library's limit. A mode with the outside drivers and loads
# alone, and no clock, shows it at the slow corner without adding any timing check.
set_mode drive
define_scene drive_slow -mode drive -liberty $::env(SLOW_LIB_FILES)
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {tx_clk fb_clk hclk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_mode func

extract_parasitics -ext_model_file $rules -for_timing
report_signoff_modes

# sign-off's own extraction read hold up to 6 ps worse than this one, so the repair aims at 10 ps
set hold_margin 10.0

proc worst_slack {scene side} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format end -group_path_count 1}
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc failing_scenes {hold_margin} {
    set failing {}
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set setup [worst_slack $name max]
        set hold [worst_slack $name min]
        if {$setup ne "" && $setup < 0} {
            lappend failing "$name setup $setup"
        }
        if {$hold ne "" && $hold < $hold_margin} {
            lappend failing "$name hold $hold"
        }
    }
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    if {[string match *VIOLATED* $text]} {
        lappend failing "slew or capacitance"
    }
    return $failing
}

# a repair round only where a check misses its margin: fillers out, repair, reroute and extract, fillers back
set failing [failing_scenes $hold_margin]
puts "eco: under the margins before repair: [expr {[llength $failing] ? [join $failing ", "] : "none"}]"
if {[llength $failing]} {
    remove_fillers
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    extract_parasitics -ext_model_file $rules -for_timing
    report_signoff_modes
    set failing [failing_scenes $hold_margin]
    puts "eco: under the margins after repair: [expr {[llength $failing] ? [join $failing ", "] : "none"}]"
}
write_db $::env(TXEQ_ECO_OUT)
