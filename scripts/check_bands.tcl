foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# bottom of the macro row
set macro_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set y [[$inst getBBox] yMin]
        if {$macro_bottom eq "" || $y < $macro_bottom} {
            set macro_bottom $y
        }
    }
}
if {$macro_bottom eq ""} {
    puts "bands: FAIL no macros in $::env(DEF)"
    exit 1
}

# the rows below it, halved: path A above, path B below
set band_bottom ""
set band_top ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $macro_bottom} continue
    if {$band_bottom eq "" || [$box yMin] < $band_bottom} {
        set band_bottom [$box yMin]
    }
    if {$band_top eq "" || [$box yMax] > $band_top} {
        set band_top [$box yMax]
    }
}
if {$band_bottom eq ""} {
    puts [format "bands: FAIL no rows below the macro row at y %.3f um" [expr {$macro_bottom / $dbu}]]
    exit 1
}
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set bands [dict create A [list $band_middle $band_top] B [list $band_bottom $band_middle]]
puts [format "bands: %s, core x %.3f to %.3f um, macro row from y %.3f um" $::env(DEF) \
          [expr {[$core xMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {$macro_bottom / $dbu}]]
puts [format "bands: path A band y %.3f to %.3f um, path B band y %.3f to %.3f um" \
          [expr {$band_middle / $dbu}] [expr {$band_top / $dbu}] [expr {$band_bottom / $dbu}] [expr {$band_middle / $dbu}]]

# cell groups by instance name
set groups [dict create eq_A u_eq_a. eq_B u_eq_b. fmt_A u_fmt_a. fmt_B u_fmt_b.]
set members [dict create eq_A {} eq_B {} fmt_A {} fmt_B {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict for {group prefix} $groups {
        if {[string first $prefix $name] == 0} {
            dict lappend members $group $inst
        }
    }
}

set failures {}

# equalizers in their own bands
# the split line is drawn here, not taken from the flow, so a tenth of each equalizer may lie across it
set share_floor 90.0
foreach path {A B} {
    set cells [dict get $members eq_$path]
    if {![llength $cells]} {
        lappend failures "no cells named [dict get $groups eq_$path]*"
        continue
    }
    lassign [dict get $bands $path] bottom top
    set inside 0
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$y >= $bottom && $y < $top && $x >= [$core xMin] && $x <= [$core xMax]} {
            incr inside
        }
    }
    set share [expr {100.0 * $inside / [llength $cells]}]
    puts [format "bands: equalizer %s %d cells, %d in its band, %.1f%% (at least %.0f%%)" $path [llength $cells] \
              $inside $share $share_floor]
    if {$share < $share_floor} {
        lappend failures [format "equalizer %s %.1f%% in its band" $path $share]
    }
}

# formatters beside their DAC pins
# the specification's reach from a formatter to its DAC pins
set reach 10.0
set pin_patterns [dict create A {dac_a_data* dac_a_mode*} B {dac_b_*}]
set dac_pins [expr {4 * 12 + 2}]
set clocked [dict create]
foreach path {A B} {
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach pattern [dict get $pin_patterns $path] {
            if {[string match $pattern [$bterm getName]]} {
                lappend pins $bterm
                break
            }
        }
    }
    if {[llength $pins] != $dac_pins} {
        lappend failures "[llength $pins] of $dac_pins pins [join [dict get $pin_patterns $path] {, }]"
        continue
    }

    # pin centres
    set pin_points {}
    set unplaced {}
    foreach bterm $pins {
        set placed [lmap bpin [$bterm getBPins] {
            expr {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER} ? $bpin : [continue]}
        }]
        if {![llength $placed]} {
            lappend unplaced [$bterm getName]
            continue
        }
        set box [$bterm getBBox]
        lappend pin_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $unplaced]} {
        lappend failures "pins not placed: [join $unplaced]"
        continue
    }

    set cells [dict get $members fmt_$path]
    if {![llength $cells]} {
        lappend failures "no cells named [dict get $groups fmt_$path]*"
        continue
    }

    # centroids
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set cell_x [expr {$sum_x / [llength $cells]}]
    set cell_y [expr {$sum_y / [llength $cells]}]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $pin_points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set pin_x [expr {$sum_x / [llength $pin_points]}]
    set pin_y [expr {$sum_y / [llength $pin_points]}]
    set distance [expr {hypot($cell_x - $pin_x, $cell_y - $pin_y)}]

    # output flops, found back from each pin through the port buffers
    set flops [dict create]
    foreach bterm $pins {
        set net [$bterm getNet]
        set driver ""
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} break
            set master [$driver getMaster]
            if {![dict exists $clocked [$master getName]]} {
                set has_clock 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "CLOCK"} {
                        set has_clock 1
                    }
                }
                dict set clocked [$master getName] $has_clock
            }
            if {[dict get $clocked [$master getName]]} break
            set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $inputs] != 1} {
                set driver ""
                break
            }
            set net [[lindex $inputs 0] getNet]
            set driver ""
        }
        if {$driver eq ""} {
            lappend failures "[$bterm getName] not driven through buffers from a flop"
            continue
        }
        dict set flops [$driver getName] $driver
    }
    set farthest 0.0
    dict for {name inst} $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest ""
        foreach point $pin_points {
            lassign $point px py
            set gap [expr {hypot($x - $px, $y - $py)}]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
        set farthest [expr {max($farthest, $nearest)}]
    }

    puts [format "bands: formatter %s %d cells at (%.1f, %.1f) um, %d pins at (%.1f, %.1f) um, %.1f um apart (at most %.0f um)" \
              $path [llength $cells] $cell_x $cell_y [llength $pin_points] $pin_x $pin_y $distance $reach]
    puts [format "bands: formatter %s %d output flops, farthest %.1f um from its nearest pin" $path [dict size $flops] $farthest]
    if {$distance > $reach} {
        lappend failures [format "formatter %s %.1f um from its pins" $path $distance]
    }
}

if {[llength $failures]} {
    puts "bands: FAIL [join $failures {, }]"
    exit 1
}
puts "bands: PASS"
