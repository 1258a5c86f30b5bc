foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# the specification's cap on SLVT cells
set limit 35.0

# standard cells by threshold voltage, taps, fill and decap aside
set counts {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr other [$master getName]
        continue
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts [format "slvt: %-4s %6d cells (%4.1f%%), %7.1f um2 (%4.1f%% of cell area)" $name [dict get $counts $flavour] \
              [expr {100.0 * [dict get $counts $flavour] / max($cells, 1)}] [dict get $areas $flavour] \
              [expr {100.0 * [dict get $areas $flavour] / max($area, 1e-9)}]]
}
set share [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
set ok [expr {$cells > 0 && $share <= $limit && ![dict size $other]}]
if {[dict size $other]} {
    puts "slvt: cells of no known flavour: $other"
}
puts [format "slvt: %s  %.1f%% of %d cells in %s are SLVT (at most %.0f%%)" [expr {$ok ? "pass" : "FAIL"}] \
          $share $cells $::env(DEF) $limit]
exit [expr {!$ok}]
