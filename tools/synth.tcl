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

# registers stay as written, for the register check at sign-off
set_register_policy keep
set_keep_registers

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results
report_cell_usage -flat
report_checks -path_count 5
write_netlist -flat $netlist
