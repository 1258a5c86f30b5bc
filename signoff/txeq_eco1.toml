include = "signoff/txeq_eco1.limits.toml"
design = "eco/txeq_eco1.json"

[files]
synth = "build/txeq_eco1/synth.v"
def = "build/txeq_eco1/layout/final.def"
gds = "build/txeq_eco1/layout/final.gds"

# the ECO is placed on release 1.1's routed layout in sites that its filler cells held, which the
# placement comparison does not count
[frozen]
start = "build/txeq/layout/final.def"
keep = ["pins", "pin_order", "outline", "placement"]

# the ECO's own targets: no start cell moved, resized or removed, and 105 cells added, the 92 of the
# netlist patch on release 1.1.1's layout and 13 buffers that its repair needs (runs/release_10.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 105

# every M9 strap fed at its ends and its middle, points 47 um apart, as the integration notes assume
[power]
mode = "func"
sources.VDD = [
    ["M9", 7.76, 2.5], ["M9", 7.76, 49.5], ["M9", 7.76, 96.5],
    ["M9", 29.36, 2.5], ["M9", 29.36, 49.5], ["M9", 29.36, 96.5],
    ["M9", 50.96, 2.5], ["M9", 50.96, 49.5], ["M9", 50.96, 96.5],
    ["M9", 72.56, 2.5], ["M9", 72.56, 49.5], ["M9", 72.56, 96.5],
    ["M9", 94.16, 2.5], ["M9", 94.16, 49.5], ["M9", 94.16, 96.5],
    ["M9", 115.76, 2.5], ["M9", 115.76, 49.5], ["M9", 115.76, 96.5],
    ["M9", 137.36, 2.5], ["M9", 137.36, 49.5], ["M9", 137.36, 96.5],
]
sources.VSS = [
    ["M9", 4.16, 2.5], ["M9", 4.16, 49.5], ["M9", 4.16, 96.5],
    ["M9", 25.76, 2.5], ["M9", 25.76, 49.5], ["M9", 25.76, 96.5],
    ["M9", 47.36, 2.5], ["M9", 47.36, 49.5], ["M9", 47.36, 96.5],
    ["M9", 68.96, 2.5], ["M9", 68.96, 49.5], ["M9", 68.96, 96.5],
    ["M9", 90.56, 2.5], ["M9", 90.56, 49.5], ["M9", 90.56, 96.5],
    ["M9", 112.16, 2.5], ["M9", 112.16, 49.5], ["M9", 112.16, 96.5],
    ["M9", 133.76, 2.5], ["M9", 133.76, 49.5], ["M9", 133.76, 96.5],
]

[[mode]]
name = "func"
sdc = ["constraints/txeq_func.sdc"]
vars = { TXEQ_CONFIGURATION = "txeq_eco1" }

[[mode]]
name = "shift"
sdc = ["constraints/txeq_shift.sdc"]
vars = { TXEQ_CONFIGURATION = "txeq_eco1" }

[[mode]]
name = "capture"
sdc = ["constraints/txeq_capture.sdc"]
vars = { TXEQ_CONFIGURATION = "txeq_eco1" }

# the top-level bench in test mode with the controller mux legs observed at their cell pins, which
# the bench itself must not reach
[[extra_bench]]
top = "txeq_tb"
files = ["build/txeq_eco1/src/model/txeq_model.sv", "build/txeq_eco1/src/tb/txeq_ahb_monitor.sv", "build/txeq_eco1/src/tb/txeq_tb.sv", "build/txeq_eco1/src/tb/txeq_leg_rules.sv"]
plusargs = ["+test=scan_capture"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/txeq_eco1/src/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/txeq_eco1/src/macros/fakeram7_128x64.v"]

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

# AHB-Lite: a slave tells NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone, and the register
# block handles NONSEQ and SEQ alike
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which the register block treats alike"

# crossings: the handshake toggles are synchronized, two flops deep (three into tx_clk), and each
# bundle is held from its request until the acknowledge returns
[[crossing]]
scheme = "synchroniser"
from = ["u_*_cdc.req_toggle", "u_*_cdc.req_seen"]
reason = "request and acknowledge toggles of the handshakes, each into a synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_*_cdc.hold"]
to = ["u_*_cdc.dst_data"]
reason = "the source holds the bundle from its request toggle until the acknowledge returns, and the destination loads it on the synchronized toggle"

# resets: asynchronous assertion, release through the receiving domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "fb_rst_n", "hresetn"]
to = ["u_*_rst_sync.stage"]
reason = "each link and domain reset is asserted from the pins and released by a synchronizer in its own domain; fb and tx logic takes a partner's link reset through two more flops (three in tx) and the handshakes' outputs through one flop that no link reset clears, so every register there sees an assertion at one clock edge"

# hresetn is named above, for the tx and fb ends of the links, so its use in hclk needs its own entry
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.*"]
reason = "hresetn is synchronous to hclk, as AHB-Lite requires, and is timed as an hclk input; the register block uses it as a synchronous reset"

# scan outputs in func and capture
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "the last flop of each chain reaches scan_out, which the tester reads only in shift"

# capture selects, static through a capture
[[crossing]]
scheme = "static"
from = ["test_tx_capture", "test_fb_capture"]
modes = ["capture"]
reason = "the tester changes the capture selects only in scan_clk cycles with scan_clk low and the controller gates closed"
