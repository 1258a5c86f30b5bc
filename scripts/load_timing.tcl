set_thread_count 4
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF)

# the mode's constraints as they stand after the tree, on propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# extracted parasitics once the design is routed, placement estimates before
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, $::env(SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # clock nets route on M5 and above, as the tree was built
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates, clock nets as M5 wire"
}
set mode [file rootname [file tail $::env(SDC)]]
regsub {^txeq_} $mode {} mode
puts "layout: $::env(DEF), $mode mode, $::env(CORNER) corner, parasitics: $parasitics"
