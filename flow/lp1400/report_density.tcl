set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# the datapath bands lie below the macro row, path A above path B
set row_bottom $core_top
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set row_bottom [expr {min($row_bottom, [$box yMin] / $dbu)}]
        set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
    }
}
set band_middle [expr {($core_bottom + $row_bottom) / 2}]
set regions [list \
    "path A band" $band_middle $row_bottom \
    "path B band" $core_bottom $band_middle \
    "macro row" $row_bottom $core_top]

set cell_area 0.0
set counts {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set box [$inst getBBox]
    set area [expr {[$box getDX] * [$box getDY] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach {name bottom top} $regions {
        if {$y >= $bottom && $y < $top} {
            dict set counts $name [expr {[dict exists $counts $name] ? [dict get $counts $name] + $area : $area}]
        }
    }
}

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "density: core %.1f x %.1f um, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
foreach {name bottom top} $regions {
    set area [expr {($core_right - $core_left) * ($top - $bottom)}]
    if {$name eq "macro row"} {
        set area [expr {$area - $macro_area}]
    }
    set used [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0.0}]
    puts [format "density: %s, y %.1f to %.1f um, %.1f%% of its free area" $name $bottom $top [expr {100 * $used / $area}]]
}
puts [format "density: %d cells, %.1f%% of them SLVT" $cells [expr {100.0 * $slvt / $cells}]]
