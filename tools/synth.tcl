lassign $argv top netlist sdc
set sources [lrange $argv 3 end]

set_thread_count $::env(SYNTH_THREADS)
set_flatten_separator .

# slow corner, standard cells before the macros
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEF_FILES) {
    read_lef -library $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# registers pair by name with the RTL, for the register check at sign-off. A flow that sets
# SYNTH_KEEP_CONSTANT_REGISTERS to 0 lets the constant and duplicate bits go, and the synthesis
# lists each register bit with what became of it beside the netlist.
set_register_policy keep
set keep_constant_registers [expr {![info exists ::env(SYNTH_KEEP_CONSTANT_REGISTERS)] || $::env(SYNTH_KEEP_CONSTANT_REGISTERS) ne "0"}]
if {$keep_constant_registers} {
    set_keep_registers
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTH_DRAWS above 1 builds so many netlists from other seeds and keeps the best by its estimate
set synthesize_options {}
if {[info exists ::env(SYNTH_DRAWS)] && $::env(SYNTH_DRAWS) ne "" && $::env(SYNTH_DRAWS) > 1} {
    lappend synthesize_options -tries $::env(SYNTH_DRAWS)
}
# SYNTH_GOAL area, for a configuration whose starting utilization binds, keeps the smaller of the
# area and balanced builds of each draw
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
    lappend synthesize_options -goal $::env(SYNTH_GOAL)
}
if {!$keep_constant_registers} {
    lappend synthesize_options -removed [file rootname $netlist].registers
}
synthesize {*}$synthesize_options
report_results
report_cell_usage -flat
report_checks -path_count 5
write_netlist -flat $netlist
