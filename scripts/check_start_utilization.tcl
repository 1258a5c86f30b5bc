foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# the specification's starting utilization: standard cells after scan, and macros, over the core
set target 52.0
set tolerance 0.5

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# an ECO's patch adds its cells to the floorplan's, as the scan twins that the layout gives its registers
if {[info exists ::env(PATCH)] && $::env(PATCH) ne ""} {
    package require json
    set in [open $::env(PATCH)]
    set patch [json::json2dict [read $in]]
    close $in
    set db [ord::get_db]
    set added 0
    set added_area 0.0
    foreach cell [dict get $patch cells] {
        set master_name [dict get $cell master]
        if {[dict get $cell register] && ![dict get $cell reset] && ![string match {u_*_sync.stage*} [dict get $cell name]]} {
            regsub {^DFFHQNx([123])_} $master_name {SDFHx\1_} master_name
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            puts "utilization: FAIL  the patch names $master_name, which no library holds"
            exit 1
        }
        set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        incr added
    }
    puts [format "utilization: the patch %s adds %d cells, %.1f um2" $::env(PATCH) $added $added_area]
    set cell_area [expr {$cell_area + $added_area}]
    incr cells $added
}

set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
puts [format "utilization: %d standard cells %.1f um2, macros %.1f um2, taps and other physical cells %.1f um2 (not counted)" \
          $cells $cell_area $macro_area $physical_area]
set ok [expr {$cells > 0 && abs($utilization - $target) <= $tolerance}]
puts [format "utilization: %s  starting utilization %.2f%% in %s (%.0f%%, within %.1f point)" \
          [expr {$ok ? "pass" : "FAIL"}] $utilization $::env(DEF) $target $tolerance]
exit [expr {!$ok}]
