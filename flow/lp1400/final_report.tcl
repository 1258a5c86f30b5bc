source $::env(TXEQ_FLOW_DIR)/modes.tcl
source $::env(TXEQ_FLOW_DIR)/report_port_skew.tcl

# this script runs before and after the final report. The platform gives M8 and M9 no resistance, which
# stops the drop analysis, so they take the extraction rules' values first.
if {![info exists ::txeq_final_report]} {
    set ::txeq_final_report 1
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    return
}

# every mode at both corners, on the extracted parasitics
read_signoff_modes
read_spef $::env(RESULTS_DIR)/6_final.spef
report_clock_latency
report_signoff_modes
report_port_skew
report_tns
report_tns -min
report_design_area
