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
