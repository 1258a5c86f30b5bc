lassign $argv top netlist
set sources [lrange $argv 2 end]

set_thread_count 4
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}

# the macro's model is a memory of 8,192 bits, built from registers for the proof
set_memory_limit 8192
set_design_rules -same_polarity
read_rtl -top $top {*}$sources
synthesize
write_netlist -flat $netlist
