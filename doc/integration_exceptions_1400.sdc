# set before sourcing: txeq_instance, the block's instance; txeq_mode, one of func, shift and capture;
# txeq_tx_clock, txeq_fb_clock, txeq_h_clock and txeq_scan_clock, the chip's clocks at tx_clk, fb_clk,
# hclk and scan_clk
set txeq_resets [get_pins [list $txeq_instance/tx_rst_n $txeq_instance/fb_rst_n]]
set txeq_hresetn [get_pins $txeq_instance/hresetn]

# asynchronous resets
foreach {clock period} [list $txeq_tx_clock 714 $txeq_fb_clock 1071 $txeq_h_clock 2142 $txeq_scan_clock 8568] {
    # tx_rst_n and fb_rst_n assert every domain they reach within one period of the receiving clock
    set_max_delay -ignore_clock_latency -through $txeq_resets -to [get_clocks $clock] $period
}
foreach {clock period} [list $txeq_tx_clock 714 $txeq_fb_clock 1071] {
    # hresetn also asserts the tx and fb ends of the links: its outside 1.0 ns and one period of the receiving clock
    set_max_delay -ignore_clock_latency -through $txeq_hresetn -to [get_clocks $clock] [expr {1000 + $period}]
    # the link reset synchronizers time the release
    set_false_path -hold -through $txeq_hresetn -to [get_clocks $clock]
}

# capture selects
if {$txeq_mode eq "capture"} {
    foreach {pin clock period} [list test_tx_capture $txeq_tx_clock 714 test_fb_capture $txeq_fb_clock 1071] {
        # static through a capture: the tester's 3.0 ns and one period of the receiving clock
        set_max_delay -ignore_clock_latency -through [get_pins $txeq_instance/$pin] -to [get_clocks $clock] \
            [expr {3000 + $period}]
        # settled before the pulses start, so no hold check applies in the fast domain
        set_false_path -hold -through [get_pins $txeq_instance/$pin] -to [get_clocks $clock]
    }
}

# scan enable
if {$txeq_mode eq "shift"} {
    foreach {clock period} [list $txeq_tx_clock 714 $txeq_fb_clock 1071 $txeq_h_clock 2142] {
        # where scan_en is live in shift it reaches the controllers' synchronizers: the tester's 3.0 ns
        # and one period of the receiving clock
        set_max_delay -ignore_clock_latency -through [get_pins $txeq_instance/scan_en] -to [get_clocks $clock] \
            [expr {3000 + $period}]
        # settled before the pulses start, so no hold check applies in the fast domains
        set_false_path -hold -through [get_pins $txeq_instance/scan_en] -to [get_clocks $clock]
    }
}

# scan data
if {$txeq_mode in {func capture}} {
    foreach clock [list $txeq_tx_clock $txeq_fb_clock $txeq_h_clock] {
        # the chains end on functional flops, whose changes reach scan_out unobserved: one scan_clk period
        set_max_delay -ignore_clock_latency -from [get_clocks $clock] -through [get_pins $txeq_instance/scan_out*] 8568
    }
}
if {$txeq_mode eq "capture"} {
    # the tx chain ends take either tx_clk pulses or scan_clk, never both, and scan_out counts from their
    # scan_clk edge, so the pulses have no hold check there
    set_false_path -hold -from [get_clocks $txeq_tx_clock] -through [get_pins $txeq_instance/scan_out*]
}
