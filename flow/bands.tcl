set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]

# the bands lie below the macro row and meet at its middle height, where the DAC pins of both paths meet
set row_bottom [expr {[$core yMax] / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / $dbu)}]
    }
}
set row_height 0.27
set band_middle [expr {$core_bottom + floor(($row_bottom - $core_bottom) / 2 / $row_height) * $row_height}]

# a unit is its registers and the gates of their fan-in cones, back to the registers before them. The
# registers alone keep their names through synthesis, so the gates are found by their connections.
# Cells already fenced stay in their fences: a unit on two clocks otherwise took in the fb
# controller's mux through the registers' clock pins and drew it 35 um from its pin.
proc unit_cells {pattern} {
    set block [ord::get_db_block]
    set todo {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend todo $inst
        }
    }
    set cells [dict create]
    foreach inst $todo {
        dict set cells [$inst getName] $inst
    }
    while {[llength $todo]} {
        set inst [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set gate [$driver getInst]
                set master [$gate getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $cells [$gate getName]]} continue
                if {[$gate getGroup] ne "NULL"} continue
                dict set cells [$gate getName] $gate
                lappend todo $gate
            }
        }
    }
    return $cells
}

set units {}
set owners [dict create]
set unit_patterns {band_a u_eq_a.* band_b u_eq_b.* formatter_a u_fmt_a.* formatter_b u_fmt_b.*}
if {$::env(MACRO_ROW_UNITS) ne ""} {
    lappend unit_patterns macro_row $::env(MACRO_ROW_UNITS)
}
foreach {name patterns} $unit_patterns {
    set cells [dict create]
    foreach pattern $patterns {
        set cells [dict merge $cells [unit_cells $pattern]]
    }
    dict set units $name $cells
    foreach cell [dict keys $cells] {
        dict incr owners $cell
    }
}

# gates in the cones of two units stay free. The regions are filled to half their area, since the first
# routes of bands at 58% overflowed along the boundary between them, where both paths' data crosses.
set density 0.50
set areas {}
foreach name [dict keys $units] {
    set cells {}
    set area 0.0
    dict for {cell inst} [dict get $units $name] {
        if {[dict get $owners $cell] > 1} continue
        lappend cells $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    dict set units $name $cells
    dict set areas $name $area
}

# west of the bands the input and prefilter registers stay beside the waveform pins; east of them each
# formatter has a box against its DAC pins, path A's above the middle and path B's below it
set west_width 14.0
set formatter_width 12.0
set band_left [expr {$core_left + $west_width}]
set band_right [expr {$core_right - $formatter_width}]
# the equalizers stand apart by a channel of ten rows for the shared gates and the buffers of both
set channel [expr {10 * $row_height}]
set boxes {}
foreach path {a b} {
    set height [expr {[dict get $areas band_$path] / $density / ($band_right - $band_left)}]
    set bottom [expr {$path eq "a" ? $band_middle + $channel / 2 : $band_middle - $channel / 2 - $height}]
    dict set boxes band_$path [list $band_left $bottom $band_right [expr {$bottom + $height}]]
    set height [expr {[dict get $areas formatter_$path] / $density / $formatter_width}]
    set bottom [expr {$path eq "a" ? $band_middle : $band_middle - $height}]
    dict set boxes formatter_$path [list $band_right $bottom $core_right [expr {$bottom + $height}]]
}

# the LMS engine and the reference capture sit under the macro row, from the west edge to the east side
# of the feedback pair, between the reference pair that both use and the feedback pair that the LMS
# reads. Elsewhere they spread into the west edge and below path B's band, 60 um from their macros.
# Unlike the bands, this region stays after global placement, as the controllers' fences do.
set row_right $core_left
set row_top [expr {[$core yMax] / $dbu}]
set macro_holes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set row_right [expr {max($row_right, [$box xMax] / $dbu + 1.0)}]
        set row_top [expr {min($row_top, [$box yMin] / $dbu - 1.0)}]
    }
    lappend macro_holes [list [expr {[$box xMin] / $dbu - 1.0}] [expr {[$box yMin] / $dbu - 1.0}] \
                              [expr {[$box xMax] / $dbu + 1.0}] [expr {[$box yMax] / $dbu + 1.0}]]
}
if {[dict exists $units macro_row]} {
    dict set boxes macro_row [list $core_left [lindex [dict get $boxes band_a] 3] $row_right $row_top]
}

# a box less a hole, as the pieces left, right, below and above the hole
proc cut_box {box hole} {
    lassign $box left bottom right top
    lassign $hole hole_left hole_bottom hole_right hole_top
    if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
        return [list $box]
    }
    set pieces {}
    if {$hole_left > $left} {
        lappend pieces [list $left $bottom $hole_left $top]
    }
    if {$hole_right < $right} {
        lappend pieces [list $hole_right $bottom $right $top]
    }
    set middle_left [expr {max($left, $hole_left)}]
    set middle_right [expr {min($right, $hole_right)}]
    if {$hole_bottom > $bottom} {
        lappend pieces [list $middle_left $bottom $middle_right $hole_bottom]
    }
    if {$hole_top < $top} {
        lappend pieces [list $middle_left $hole_top $middle_right $top]
    }
    return $pieces
}

# the controllers' fences from the floorplan stay out of the bands
set holes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend holes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}

foreach name [dict keys $units] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set pieces [list [dict get $boxes $name]]
    foreach hole [concat $holes $macro_holes] {
        set pieces [concat {*}[lmap piece $pieces {cut_box $piece $hole}]]
    }
    foreach piece $pieces {
        lassign $piece piece_left piece_bottom piece_right piece_top
        odb::dbBox_create $region [expr {round($piece_left * $dbu)}] [expr {round($piece_bottom * $dbu)}] \
            [expr {round($piece_right * $dbu)}] [expr {round($piece_top * $dbu)}]
    }
    lassign [dict get $boxes $name] left bottom right top
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $units $name] {
        $group addInst $inst
    }
    puts [format "bands: %s, %d cells, %.1f um2, in x %.2f to %.2f and y %.2f to %.2f um, %d boxes" $name \
              [llength [dict get $units $name]] [dict get $areas $name] $left $right $bottom $top [llength $pieces]]
}
