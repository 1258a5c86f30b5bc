include = "signoff/txeq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txeq_capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, test_tx_capture = 0, test_fb_capture = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# shift mode keeps the functional port budgets, timed against scan_clk
[[timing.port]]
name = ["wave_*"]
modes = ["shift"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["prof_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["fb_data", "fb_valid"]
modes = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.1]
