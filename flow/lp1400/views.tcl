set view $::env(TXEQ_VIEW)
set file $::env(TXEQ_VIEW_FILE)
set mode $::env(TXEQ_VIEW_MODE)
set corner $::env(TXEQ_VIEW_CORNER)
set_thread_count $::env(THREADS)

# one corner's libraries alone, so that a view never mixes corners
define_corners $corner
foreach lib $::env(TXEQ_VIEW_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(TXEQ_VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# rewrites a written view in place, one regsub for each pattern and replacement
proc edit_view {file edits} {
    set in [open $file]
    set text [read $in]
    close $in
    foreach {pattern replacement} $edits {
        regsub -all -line $pattern $text $replacement text
    }
    set out [open $file w]
    puts -nonewline $out $text
    close $out
}

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $file
    }
    spef {
        # the kit has one set of extraction rules, so one extraction serves every corner
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $file
    }
    lib {
        # the mode's constraints without the outside drivers, which the model would count into every arc
        set ::clock_tree_built 1
        set ::txeq_timing_view 1
        read_spef $::env(TXEQ_VIEW_SPEF)
        read_sdc $::env(TXEQ_CONSTRAINTS)/txeq_$mode.sdc
        set_propagated_clock [all_clocks]
        write_timing_model -library_name txeq_${mode}_$corner -cell_name txeq -corner $corner $file

        # the model's area is the block's footprint, where the writer gives the sum of its cells
        set die [[ord::get_db_block] getDieArea]
        set micron [[ord::get_db_tech] getDbUnitsPerMicron]
        set footprint [format %.4f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
        edit_view $file [list {^(\s*area : )[0-9.]+;} "\\1$footprint;"]
    }
    sdc {
        set ::clock_tree_built 1
        read_spef $::env(TXEQ_VIEW_SPEF)
        read_sdc $::env(TXEQ_CONSTRAINTS)/txeq_$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $file

        # library cells by cell name alone, so that the file reads at every corner
        edit_view $file {{get_lib_cells \x7b[^/\x7d]+/} "get_lib_cells \x7b*/" {^# libraries:.*\n} {}}
    }
}
