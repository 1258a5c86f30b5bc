set block [ord::get_db_block]
set db [ord::get_db]

proc functional_clock {inst} {
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    set functional [lsearch -all -inline -not $clocks scan_clk]
    if {"scan_clk" ni $clocks || [llength $functional] != 1} {
        return ""
    }
    return [lindex $functional 0]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# this script runs twice: after the floorplan it swaps the flops, after global placement it stitches them.
if {![llength $scan_flops]} {

    # flops behind a controller mux take the scan twin. Controller flops are clocked ahead of the
    # muxes, and flops with an asynchronous reset (synchronizers, reset synchronizers) have no twin.
    set scan_enable [port_net scan_en]

    # the clocks of every flop are read before the first swap, because a swap reconnects a clock pin
    # and the timer then propagates every clock again at the next query (about 50 ms a flop)
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
        if {[functional_clock $inst] eq ""} continue
        lappend flops $inst $drive $flavour
    }

    set swapped 0
    foreach {inst drive flavour} $flops {
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SE] connect $scan_enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for scan flops"
    return
}

# the datapath bands have served once the cells are placed, so repair and clock buffers may go anywhere
if {$::env(DATAPATH_BANDS)} {
    foreach name {band_a band_b formatter_a formatter_b} {
        set group [$block findGroup $name]
        set region [$block findRegion $name]
        if {$group eq "NULL" || $region eq "NULL"} {
            error "scan: no region $name from the global placement"
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

# flops by domain, in a serpentine over bands of rows
set band [expr {20 * 0.27 * [$block getDbUnitsPerMicron]}]
set domains {}
foreach inst $scan_flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains [functional_clock $inst] [list $row $key $inst]
}
dict unset domains ""

# chains shared out by flop count, at least one a domain
set chains $::env(SCAN_CHAINS)
set total 0
dict for {clock flops} $domains {
    incr total [llength $flops]
}
set shares {}
set given 0
dict for {clock flops} $domains {
    set share [expr {max(1, int($chains * [llength $flops] / double($total)))}]
    dict set shares $clock $share
    incr given $share
}
while {$given < $chains} {
    set best ""
    dict for {clock flops} $domains {
        set load [expr {[llength $flops] / double([dict get $shares $clock])}]
        if {$best eq "" || $load > $best_load} {
            set best $clock
            set best_load $load
        }
    }
    dict incr shares $best
    incr given
}

# stitch: scan_in -> SI, QN -> SI of the next, last QN -> scan_out
set chain 0
dict for {clock flops} $domains {
    set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $flops]] {lindex $entry 2}]
    set count [dict get $shares $clock]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $order] / $count}]
        set last [expr {($part + 1) * [llength $order] / $count - 1}]
        set previous [port_net "scan_in\[$chain\]"]
        foreach inst [lrange $order $first $last] {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }
        # the RTL ties the scan outputs low: the tie and any port buffer before it go
        set output [$block findBTerm "scan_out\[$chain\]"]
        set net [$output getNet]
        $output disconnect
        while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
            set driver [[lindex [$net getITerms] 0] getInst]
            if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
            set next "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $next
        }
        # the last QN also feeds the flop's own logic, so the port gets a buffer of its own, placed at
        # the flop for the detailed placement to legalize
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        $output connect $port_net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        puts "scan: chain $chain on $clock, [expr {$last - $first + 1}] flops"
        incr chain
    }
}
global_connect

