source $::env(TXEQ_FLOW_DIR)/modes.tcl
source $::env(TXEQ_FLOW_DIR)/report_port_skew.tcl

# this script runs before and after global routing: before, it loads the modes that the repair after
# the routes works on; after, it reports them on the routes' estimates.
if {![grt::have_routes]} {
    read_signoff_modes
    return
}

report_clock_latency
report_signoff_modes
report_port_skew
report_tns
report_tns -min
