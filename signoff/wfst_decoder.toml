# Wadi-WFST sign-off configuration

include = ["signoff/wfst_decoder.limits.toml", "signoff/bumps.toml"]
design = "design.json"
# The final netlist's register clock gates slow its gate-level simulation
# about eightfold against release 1.5 (0.8 us of simulated time a second in
# run r33), so the longest run, r7_wrap's 1 ms, needs about 21 minutes
# against the 20-minute limit. Every tool's time-out is doubled.
patience = 2

[files]
synth = "build/flow/synth/wfst_decoder.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
