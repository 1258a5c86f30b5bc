source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
source [file join [file dirname [info script]] txeq_configurations.sdc]

# clock sources
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
create_clock -name fb_clk -period $fb_period [get_ports fb_clk]
create_clock -name hclk -period $h_period [get_ports hclk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# controller and test mux outputs
set tx_mux_out [get_pins u_tx_occ.u_mux.u_out/Y]
set fb_mux_out [get_pins u_fb_occ.u_mux.u_out/Y]
set h_mux_out [get_pins u_h_mux.u_out/Y]

# test mode pins
switch $txeq_mode {
    func {
        # functional mode: every controller mux and the hclk test mux pass the functional clock
        set_case_analysis 0 [get_ports {test_mode scan_en test_tx_capture test_fb_capture}]
    }
    shift {
        if {$clock_gates} {
            # shift mode: scan_clk reaches every scan flop through the three muxes. The selects are held
            # at the mux legs and not at scan_en, which is the test enable of every register group's
            # clock gate: the timer passes no edge through a gate whose test enable is held at 1.
            set_case_analysis 0 [get_pins {u_tx_occ.u_mux.u_leg_a/B u_fb_occ.u_mux.u_leg_a/B u_h_mux.u_leg_a/B}]
            # shift mode: the scan_clk leg of each mux is open while scan_en is high
            set_case_analysis 1 [get_pins {u_tx_occ.u_mux.u_leg_b/B u_fb_occ.u_mux.u_leg_b/B u_h_mux.u_leg_b/B}]
            # shift mode: test_mode is high throughout
            set_case_analysis 1 [get_ports test_mode]
        } else {
            # shift mode: scan_clk reaches every scan flop through the three muxes
            set_case_analysis 1 [get_ports {test_mode scan_en}]
        }
        # shift mode: the capture selects are ignored while scan_en is high
        set_case_analysis 0 [get_ports {test_tx_capture test_fb_capture}]
    }
    capture {
        # capture mode: the capture selects stay live, so both clocks pass each controller mux
        set_case_analysis 1 [get_ports test_mode]
        # capture mode: scan_en is low during the capture pulses
        set_case_analysis 0 [get_ports scan_en]
    }
}

# scan inputs of the flops
if {$txeq_mode in {func capture}} {
    # scan_en is held low, so no scan flop takes its scan input
    set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}
if {$txeq_mode eq "shift" && $clock_gates} {
    # scan_en stays free at the port for the group gates' test enables, so the scan flops' own
    # enables are held high at their pins
    set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] \
                          -filter "direction == input && lib_pin_name == SE"]
    if {[llength $scan_enables]} {
        set_case_analysis 1 $scan_enables
    }
    # the kit's scan flops keep a data check that no condition on SE turns off, so the functional
    # inputs, which capture nothing in shift, are cut as the scan inputs are in func and capture
    set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
}

# clocks behind the muxes, once the tree is built (two clocks on one pin stop the tree builder)
set behind_muxes [expr {$txeq_mode in {capture flow} && $tree_built}]
if {$behind_muxes} {
    # tx controller output: fast pulses of tx_clk, on the tree below the mux
    create_generated_clock -name tx_clk_fast -combinational -source [get_ports tx_clk] -master_clock tx_clk $tx_mux_out
    # tx controller output: scan_clk as the slow capture clock of the tx registers
    create_generated_clock -name scan_clk_tx -combinational -source [get_ports scan_clk] -master_clock scan_clk -add $tx_mux_out
    # the tx mux passes one of its inputs at a time
    set_clock_groups -physically_exclusive -group tx_clk_fast -group scan_clk_tx
    # fb controller output: fast pulses of fb_clk
    create_generated_clock -name fb_clk_fast -combinational -source [get_ports fb_clk] -master_clock fb_clk $fb_mux_out
    # fb controller output: scan_clk as the slow capture clock of the fb registers
    create_generated_clock -name scan_clk_fb -combinational -source [get_ports scan_clk] -master_clock scan_clk -add $fb_mux_out
    # the fb mux passes one of its inputs at a time
    set_clock_groups -physically_exclusive -group fb_clk_fast -group scan_clk_fb
    # hclk test mux output: scan_clk, which test_mode selects in capture
    create_generated_clock -name scan_clk_h -combinational -source [get_ports scan_clk] -master_clock scan_clk $h_mux_out
    set tx_clock tx_clk_fast
    set fb_clock fb_clk_fast
    set h_clock scan_clk_h
}
if {$behind_muxes && $txeq_mode eq "flow"} {
    # hclk test mux output: hclk, live as well in the flow, where test_mode is free
    create_generated_clock -name hclk_func -combinational -source [get_ports hclk] -master_clock hclk -add $h_mux_out
    # the hclk mux passes one of its inputs at a time
    set_clock_groups -physically_exclusive -group hclk_func -group scan_clk_h
    set h_clock hclk_func
}
if {!$behind_muxes} {
    set tx_clock [expr {$txeq_mode eq "shift" ? "scan_clk" : "tx_clk"}]
    set fb_clock [expr {$txeq_mode eq "shift" ? "scan_clk" : "fb_clk"}]
    set h_clock [expr {$txeq_mode in {shift capture} ? "scan_clk" : "hclk"}]
}

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup $tx_setup_uncertainty [get_clocks tx_clk*]
set_clock_uncertainty -setup $fb_setup_uncertainty [get_clocks fb_clk*]
set_clock_uncertainty -setup 75 [get_clocks hclk*]
set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
# the block's timing views are written without the outside drivers, which would count into every arc
if {![info exists ::txeq_timing_view]} {
    set clock_ports [get_ports {tx_clk fb_clk hclk scan_clk}]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# west: waveform and profile select, tx_clk
set outside [at_mean_arrival $tx_clock]
set_input_delay {*}$outside -max $wave_budget [get_ports {wave_data* wave_valid}]
set_input_delay {*}$outside -min 0 [get_ports {wave_data* wave_valid}]
set_input_delay {*}$outside -max $prof_budget [get_ports {prof_sel* prof_strobe}]
set_input_delay {*}$outside -min 0 [get_ports {prof_sel* prof_strobe}]

# east: DAC data and mode, tx_clk
set_output_delay {*}$outside -max $dac_budget [get_ports {dac_a_* dac_b_*}]
set_output_delay {*}$outside -min 0 [get_ports {dac_a_* dac_b_*}]

# north: feedback samples, fb_clk
set outside [at_mean_arrival $fb_clock]
set_input_delay {*}$outside -max $fb_budget [get_ports {fb_data* fb_valid}]
set_input_delay {*}$outside -min 0 [get_ports {fb_data* fb_valid}]

# south: AHB-Lite, hclk
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set outside [at_mean_arrival $h_clock]
set_input_delay {*}$outside -max 1000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1100 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# south: scan data, scan_clk
set outside [at_mean_arrival [expr {$behind_muxes ? "scan_clk_tx" : "scan_clk"}]]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$txeq_mode eq "func"} {
    # in func no register takes scan_clk, whose ideal edge would shorten the budget by the tree's
    # latency, so the scan inputs count from the main clock's mean arrival. scan_en keeps them off
    # every flop in this mode.
    set outside [at_mean_arrival $tx_clock]
}
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# south: test mode pins, scan_clk
# the tester changes these only in cycles in which scan_clk stays low, so they count from its falling
# edge; the gating checks at the controller muxes then see them settle between two pulses.
set mode_pins [get_ports {scan_en test_mode test_tx_capture test_fb_capture}]
set_input_delay -clock scan_clk -clock_fall -max 3000 $mode_pins
set_input_delay -clock scan_clk -clock_fall -min 0 $mode_pins
if {$txeq_mode eq "shift" && $clock_gates} {
    # in shift scan_en is live at the group gates' test enables on scan_clk, so its budget counts from
    # the registers' mean arrival, which the 350 ps insertion cap bounds at every corner. It is a plain
    # number: with a -reference_pin, a path search from scan_en, which gates the clock, never ended.
    set_input_delay -clock scan_clk -clock_fall -max [expr {3000 + 350}] [get_ports scan_en]
    set_input_delay -clock scan_clk -clock_fall -min 0 [get_ports scan_en]
}
if {$tree_built} {
    foreach {port controller} {test_tx_capture u_tx_occ test_fb_capture u_fb_occ} {
        # each capture select is taken by its controller's scan_select register on scan_clk's falling
        # edge, the one scan_clk register it reaches, so its budget counts from that register's clock.
        # Sign-off counts from the register's mean falling-edge arrival, which lay 13 to 15 ps after
        # the reference pin's arrival on the layout of the new controllers, so both budgets carry
        # 20 ps more than the tester's 3.0 ns and 0.
        set reference [get_pins $controller.scan_select*/CLK]
        set_input_delay -clock scan_clk -clock_fall -reference_pin $reference -max 3020 [get_ports $port]
        set_input_delay -clock scan_clk -clock_fall -reference_pin $reference -min -20 [get_ports $port]
    }
}

# asynchronous resets
set_input_delay -clock $tx_clock 0 [get_ports tx_rst_n]
set_input_delay -clock $fb_clock 0 [get_ports fb_rst_n]

# crossings between the functional clocks
set functional {}
if {$txeq_mode in {func flow} && !$behind_muxes} {
    set functional [list tx_clk $tx_period fb_clk $fb_period hclk $h_period]
} elseif {$txeq_mode eq "flow"} {
    set functional [list tx_clk_fast $tx_period fb_clk_fast $fb_period hclk_func $h_period]
} elseif {$txeq_mode eq "capture" && $behind_muxes} {
    set functional [list tx_clk_fast $tx_period fb_clk_fast $fb_period]
}
foreach {from from_period} $functional {
    foreach {to to_period} $functional {
        if {$from eq $to} continue
        # synchronizers and qualified bundles: one period of the receiving clock
        set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $to_period
        # asynchronous clocks, so a hold check has no meaning across them
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# crossings between fast pulses and the scan capture clock of another domain
if {$behind_muxes} {
    set scan {scan_clk_tx tx scan_clk_fb fb scan_clk_h h}
    foreach {fast fast_period} $functional {
        set domain [string map {_clk_fast "" hclk_func h} $fast]
        foreach {slow slow_domain} $scan {
            if {$slow_domain eq $domain} continue
            # one period of the receiving clock, hold kept
            set_max_delay -ignore_clock_latency -from [get_clocks $fast] -to [get_clocks $slow] $scan_period
            # one period of the receiving clock, hold kept
            set_max_delay -ignore_clock_latency -from [get_clocks $slow] -to [get_clocks $fast] $fast_period
        }
    }
}

# scan_clk in the flow, before the tree
if {$txeq_mode eq "flow" && !$behind_muxes} {
    # the flow leaves test_mode free, so scan_clk and the functional clocks share the trees behind the muxes
    set_clock_groups -physically_exclusive -group scan_clk -group {tx_clk fb_clk hclk}
}
if {$txeq_mode eq "capture" && !$behind_muxes} {
    # capture before the tree has no clocks behind the muxes yet, so scan_clk shares them with the fast clocks
    set_clock_groups -physically_exclusive -group scan_clk -group {tx_clk fb_clk}
}

# scan data and the fast clocks
if {$txeq_mode eq "flow" && $behind_muxes} {
    # shift runs on scan_clk alone, so the scan inputs have no path on the fast clocks
    set_false_path -from [get_ports scan_in*] -to [get_clocks {tx_clk_fast fb_clk_fast hclk_func}]
}
if {$txeq_mode in {func capture} || $behind_muxes} {
    foreach clock [get_clocks {tx_clk* fb_clk* hclk*}] {
        # the chains end on functional flops, whose changes reach scan_out unobserved: one scan_clk period
        set_max_delay -ignore_clock_latency -from $clock -to [get_ports scan_out*] $scan_period
    }
}

# asynchronous reset assertion
foreach clock [all_clocks] {
    # tx_rst_n and fb_rst_n assert every domain they reach within one period of the receiving clock
    set_max_delay -ignore_clock_latency -from [get_ports {tx_rst_n fb_rst_n}] -to $clock [get_property $clock period]
}
# the reset synchronizers time the release, so the assertion has no hold check
set_false_path -hold -from [get_ports {tx_rst_n fb_rst_n}]
foreach clock [get_clocks {tx_clk* fb_clk*}] {
    # hresetn also asserts the tx and fb ends of the links: its outside 1.0 ns and one period of the receiving clock
    set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to $clock [expr {1000 + [get_property $clock period]}]
    # the link reset synchronizers time the release
    set_false_path -hold -from [get_ports hresetn] -to $clock
}
# hresetn releases the h ends of the links through their own synchronizers, so no removal check applies there
set_false_path -hold -from [get_ports hresetn] -to [get_pins */RESETN]

# test mode pins into the controllers
set live_mode_pins {}
if {$txeq_mode eq "capture"} {
    set live_mode_pins {test_tx_capture test_fb_capture}
} elseif {$txeq_mode eq "shift" && $clock_gates} {
    # scan_en is free in shift and reaches the controllers' synchronizers on the fast clocks
    set live_mode_pins {scan_en}
} elseif {$txeq_mode eq "flow"} {
    set live_mode_pins {scan_en test_mode test_tx_capture test_fb_capture}
}
if {[llength $live_mode_pins]} {
    foreach clock [get_clocks -quiet {tx_clk* fb_clk* hclk*}] {
        # the pins are static through a capture: the tester's 3.0 ns and one period of the receiving clock
        set_max_delay -ignore_clock_latency -from [get_ports $live_mode_pins] -to $clock [expr {3000 + [get_property $clock period]}]
        # they settle before the pulses start, so no hold check applies in the fast domains
        set_false_path -hold -from [get_ports $live_mode_pins] -to $clock
    }
}
