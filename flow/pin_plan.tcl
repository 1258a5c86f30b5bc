# pins by interface: edge, position of the first pin, interface, and its pins in order along the
# edge. Positions are in um from the die's south-west corner, along x on the north and south edges
# and along y on the west and east edges, and lie on the M4 or M5 tracks (0.012 um and a multiple of
# 0.048 um). The pins of a row follow at two tracks, and a bus runs from its msb at the first position.
set ::pin_pitch 0.096
set ::pin_plan {
    west   26.604  waveform    {wave_data[127:0] wave_valid}
    west   62.508  profile     {prof_strobe prof_sel[6:0]}

    east   27.948  dac_b       {dac_b_data[47:0] dac_b_mode[1:0]}
    east   32.748  dac_a       {dac_a_data[47:0] dac_a_mode[1:0]}

    north  72.204  feedback    {fb_valid fb_data[111:56]}
    north  77.772  fb_clock    {fb_clk}
    north  77.964  feedback    {fb_data[55:0]}

    south  75.660  tester      {scan_in[7:0] scan_out[7:0] test_fb_capture test_tx_capture test_mode scan_en
                                scan_clk}
    south  77.772  tx_clock    {tx_clk}
    south  77.964  resets      {tx_rst_n fb_rst_n}
    south  78.252  ahb         {hclk hresetn hsel htrans[1:0] hwrite hsize[2:0] hready haddr[15:0]
                                hwdata[31:0] hreadyout hresp hrdata[31:0]}
}

# the plan above is drawn on release 1.1's die of 155.52 x 99.09 um. On a larger die each row's
# first pin moves in proportion along its edge, onto the nearest track, so that edges and order stay.
set ::pin_plan_die {155.52 99.09}

# one entry a pin: name, edge, position along the edge, interface
proc pin_plan_pins {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set scale_x [expr {[$die dx] / double($dbu) / [lindex $::pin_plan_die 0]}]
    set scale_y [expr {[$die dy] / double($dbu) / [lindex $::pin_plan_die 1]}]
    set pins {}
    foreach {edge first interface names} $::pin_plan {
        set scale [expr {$edge in {west east} ? $scale_y : $scale_x}]
        set position [expr {0.012 + round(($first * $scale - 0.012) / 0.048) * 0.048}]
        foreach name $names {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus high low]} {
                set step [expr {$high >= $low ? -1 : 1}]
                set bits {}
                for {set bit $high} {$bit != $low + $step} {incr bit $step} {
                    lappend bits "$bus\[$bit\]"
                }
            } else {
                set bits [list $name]
            }
            foreach bit $bits {
                lappend pins [list $bit $edge [format %.3f $position] $interface]
                set position [expr {$position + $::pin_pitch}]
            }
        }
    }
    return $pins
}
