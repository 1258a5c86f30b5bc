# Quillback-TXEQ low-power release at 1.2 GHz: release 1.2's function in release 1.2's slot, with the workload power recovered
kind = "block"
kit = "asap7"
cells = 66000                      # twice the 33,000 synthesized at TAPS = 4, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7

[power]
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeram7_128x64 = 1.8

# clocks: period and uncertainty [hold, setup], setup at 3% of each period
# a clock created behind a controller or test mux carries its master's name as a prefix
[[timing.clock]]
name = ["tx_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["fb_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["hclk*"]
modes = ["func", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west: waveform and profile select, on tx_clk
[[timing.port]]
name = ["wave_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["prof_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.375]

# east: DAC data and mode, on tx_clk
[[timing.port]]
name = ["dac_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.333]

# north: feedback data, on fb_clk
[[timing.port]]
name = ["fb_data", "fb_valid"]
modes = ["func", "capture"]
input_ns = [0.0, 0.625]

# south: AHB-Lite, on hclk (scan_clk in capture)
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.1]

# south: tester pins, on scan_clk
[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# outside drivers and loads
[[timing.port]]
name = ["tx_clk", "fb_clk", "hclk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_sample_latency_cycles"
max = 13.0

[[goal]]
figure = "bench_profile_latency_cycles"
max = 5.0

# release 1.1's die, 155.52 x 99.09 um, so the chip takes this release in release 1.2's place
[[goal]]
figure = "die_area_um2"
max = 15410.5

# power at TT in func on the testbench's workload, 32% below release 1.2's 61.7 mW
[[goal]]
figure = "power_mw"
max = 42.0
