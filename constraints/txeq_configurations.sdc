# clock periods, setup uncertainty and port budgets by configuration, in ps, as the specification derives
# them in its sections Clocks and Speed grade 1400
if {![info exists ::env(TXEQ_CONFIGURATION)]} {
    error "constraints: TXEQ_CONFIGURATION is not set, so no configuration's clocks can be chosen"
}
switch $::env(TXEQ_CONFIGURATION) {
    txeq - txeq_eco1 - txeq_lp {
        # 1.2 GHz, with fb_clk at 800 MHz, hclk at 400 MHz and scan_clk at 100 MHz
        set tx_period 833.333
        set fb_period 1250
        set h_period 2500
        set scan_period 10000
        set tx_setup_uncertainty 25
        set fb_setup_uncertainty 37.5
        set wave_budget 540
        set prof_budget 375
        set dac_budget 333
        set fb_budget 625
    }
    txeq_1400 - txeq_1400_slot - txeq_1400_lp {
        # 1400 grade: tx_clk at 714 ps, and fb_clk, hclk and scan_clk at 3:2, 3 and 12 tx_clk periods, as the
        # bench derives them. The port budgets keep their share of each period.
        set tx_period 714
        set fb_period 1071
        set h_period 2142
        set scan_period 8568
        set tx_setup_uncertainty 21.5
        set fb_setup_uncertainty 32.2
        set wave_budget 464.1
        set prof_budget 321.3
        set dac_budget 285.6
        set fb_budget 535.5
    }
    default {
        error "constraints: no clocks for configuration $::env(TXEQ_CONFIGURATION)"
    }
}

# register groups behind clock gates (releases 1.5 and 1.6), whose test enable is scan_en
set clock_gates [expr {$::env(TXEQ_CONFIGURATION) in {txeq_lp txeq_1400_lp}}]
