# rows along a rail that lies more than half a strap pitch (5.4 um) from every via up to the straps
# stay empty. Below the feedback macros the M5 straps stop at the macro halo, so one VDD rail runs
# 17 um from its last via, and the clock buffers that the tree put there dropped 3.1% (layout run 28).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(5.4 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rail_blockages 0
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        lappend fixed_cells $inst
    }
}
foreach net_name {VDD VSS} {
    set rails {}
    set vias [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
                    dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
                lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            }
        }
    }
    foreach rail $rails {
        lassign $rail y left right
        set points [list -1000000000]
        if {[dict exists $vias $y]} {
            foreach x [lsort -integer [dict get $vias $y]] {
                if {$x >= $left && $x <= $right} {
                    lappend points $x
                }
            }
        }
        lappend points 1000000000
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set start [expr {max($left, $from + $reach)}]
            set end [expr {min($right, $to - $reach)}]
            if {$end - $start < $dbu} continue
            # the blockage leaves out the fixed tap and end cells already in these rows
            foreach bottom [list [expr {$y - $row_height}] $y] {
                set top [expr {$bottom + $row_height}]
                set pieces [list [list $start $end]]
                foreach inst $fixed_cells {
                    set box [$inst getBBox]
                    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
                    set cut {}
                    foreach piece $pieces {
                        lassign $piece piece_start piece_end
                        if {[$box xMax] <= $piece_start || [$box xMin] >= $piece_end} {
                            lappend cut $piece
                            continue
                        }
                        if {[$box xMin] > $piece_start} {
                            lappend cut [list $piece_start [$box xMin]]
                        }
                        if {[$box xMax] < $piece_end} {
                            lappend cut [list [$box xMax] $piece_end]
                        }
                    }
                    set pieces $cut
                }
                foreach piece $pieces {
                    odb::dbBlockage_create $block [lindex $piece 0] $bottom [lindex $piece 1] $top
                    incr rail_blockages
                }
            }
            puts [format "pdn: %s rail at y %.3f has no via in x %.2f to %.2f; its rows are blocked" $net_name \
                      [expr {$y / double($dbu)}] [expr {$start / double($dbu)}] [expr {$end / double($dbu)}]]
        }
    }
}
puts "pdn: $rail_blockages row blockages along rails far from the straps"
