set view $::env(TXEQ_VIEW)
set file $::env(TXEQ_VIEW_FILE)
set corner $::env(TXEQ_VIEW_CORNER)
set_thread_count $::env(THREADS)

# one corner's libraries alone, so that a view never mixes corners
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(TXEQ_VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $file
    }
    spef {
        # the kit has one set of extraction rules, so the corners' files differ only in their names
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $file
    }
    lib {
        # functional mode without the outside drivers
        set ::clock_tree_built 1
        set ::txeq_timing_view 1
        read_spef $::env(TXEQ_VIEW_SPEF)
        read_sdc $::env(TXEQ_CONSTRAINTS)/txeq_func.sdc
        set_propagated_clock [all_clocks]
        write_timing_model -library_name txeq_$corner -cell_name txeq -corner $corner $file
    }
    sdc {
        regexp {txeq_(\w+)\.sdc$} $file -> mode
        source $::env(TXEQ_FLOW_DIR)/modes.tcl
        read_spef $::env(TXEQ_VIEW_SPEF)
        read_signoff_modes
        write_sdc -mode $mode $file
    }
}
