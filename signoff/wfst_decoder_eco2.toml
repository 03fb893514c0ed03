# Wadi-WFST sign-off configuration, release 1.4 with ECO 2 (busy cycles in FRAME_LOAD)

include = ["signoff/wfst_decoder.limits.toml", "signoff/bumps.toml", "signoff/wfst_decoder_eco2_except.toml"]
name = "wfst_decoder_eco2"
design = "build/eco/src/design.json"

# The patched copy's resynthesized netlist and the ECO's layout
[files]
synth = "build/eco/synth/wfst_decoder.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# Release 1.4's routed layout is the start. The exceptions, in the included
# file that the ECO's manifest gives, are its new flops and clock leaf
# buffers, which join the clock tree, and the cells that it removes.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 2 adds the registered wait flag of the busy count and the gates of the counter's new increment, hangs the new flops on the clock tree, and removes the gates of the old increment that drive nothing"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit macros, with the project's own models, which follow the Liberty
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

# The kit's model of this register file has other ports than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan ports in functional mode, timed at 40% of their clock's period
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resets: each pin goes only into its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both edges of each reset pass through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive in shift mode"

# Four-phase handshakes between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.request", "u_settings_cdc.acknowledge", "u_status_cdc.request", "u_status_cdc.acknowledge"]
reason = "request and acknowledge of the settings and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.held_data", "u_status_cdc.held_data"]
reason = "held data, captured only while the synchronized request is high and stable"

# The AHB slave never inserts wait states and never answers with an error
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every transfer completes at once with an OKAY response"

# Inputs that the interface defines but the block does not use
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "arc0_data[0]", "arc1_data[0]"]
reason = "word-aligned 32-bit registers with 24 bits at most, NONSEQ and SEQ treated alike, and the arc beat's reserved bit"

# The ECO's own targets, derived in the specification's section ECO 2 from
# the edit list and from release 1.4's sign-off figures (run r27)
[[goal]]
figure = "cells_added"
max = 112

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.008
