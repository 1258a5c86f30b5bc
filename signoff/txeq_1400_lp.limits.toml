# Quillback-TXEQ low-power 1400 grade: release 1.4's function and clocks with release 1.5's clock gates, in release 1.2's slot
kind = "block"
kit = "asap7"
cells = 72000                      # twice the 36,000 estimated for release 1.2's 33,532 with the grade's pipelining and sizing

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7

[power]
macro_mw.fakeregfile_128x64 = 2.1  # 1.8 mW at 1.2 GHz and 800 MHz, scaled by 7/6 with both clocks
macro_mw.fakeram7_128x64 = 2.1

# clocks: period and uncertainty [hold, setup], setup at 3% of each period
# tx_clk and fb_clk come from one reference at exactly 3:2, which the adaptation's sample pairing needs
# a clock created behind a controller or test mux carries its master's name as a prefix
[[timing.clock]]
name = ["tx_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.0215]

[[timing.clock]]
name = ["fb_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 1.071
uncertainty_ns = [0.008, 0.0322]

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

# west: waveform and profile select, on tx_clk, the release's 540 and 375 ps kept as shares of the period
[[timing.port]]
name = ["wave_*"]
modes = ["func", "capture"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["prof_*"]
modes = ["func", "capture"]
input_pct = [0.0, 45.0]

# east: DAC data and mode, on tx_clk, the release's 333 ps as a share of the period
[[timing.port]]
name = ["dac_*"]
modes = ["func", "capture"]
output_pct = [0.0, 40.0]

# north: feedback data, on fb_clk, the release's 625 ps as a share of the period
[[timing.port]]
name = ["fb_data", "fb_valid"]
modes = ["func", "capture"]
input_pct = [0.0, 50.0]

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

# release 1.1's die, 155.52 x 99.09 um, so the chip takes this grade in release 1.2's place
[[goal]]
figure = "die_area_um2"
max = 15410.5

# power at TT in func on the testbench's workload, 40% below release 1.4's 73.4 mW and under the chip's 70 mW per block
[[goal]]
figure = "power_mw"
max = 44.0
