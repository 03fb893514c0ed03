# Wadi-WFST sign-off configuration, release 1.1 with ECO 1 (FRAME_LOAD)

include = ["signoff/wfst_decoder.limits.toml", "signoff/bumps.toml"]
name = "wfst_decoder_eco1"
design = "build/eco/src/design.json"

# The patched copy's resynthesized netlist and the ECO's layout
[files]
synth = "build/eco/synth/wfst_decoder.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# Release 1.1's routed layout is the start. The added flops join the clock
# tree and the swept gates leave the placement, and nothing else may change.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  # the FRAME_LOAD registers and the status transfer's new bits, which join
  # the clock tree
  "u_status_counters.frame_load*", "u_status_counters.window_*", "u_status_counters.beats_taken*",
  "u_status_counters.request_*",
  "u_status_cdc.held_data\\[8*", "u_status_cdc.held_data\\[9*", "u_status_cdc.held_data\\[10*",
  "u_status_cdc.held_data\\[11*",
  "u_status_cdc.dst_data\\[8*", "u_status_cdc.dst_data\\[9*", "u_status_cdc.dst_data\\[10*",
  "u_status_cdc.dst_data\\[11*",
  # the clock leaf buffers added beside full leaves
  "eco1_clkbuf_*",
  # the gates of the old read-data logic that the ECO's netlist stage
  # sweeps, as its manifest lists them
  "_102689_", "_102693_", "_102694_", "_102695_", "_102696_", "_102697_", "_102699_", "_104188_",
  "_104455_", "_120676_", "_120677_", "_120678_", "_120679_", "_120680_", "_120681_", "_120682_",
  "_120683_", "_121106_", "_121107_", "_121108_", "_122410_", "_122411_", "_122412_", "_122413_",
  "_122414_", "_122416_", "_122417_", "_122418_", "_122419_", "_122420_", "_122423_", "_122424_",
  "_122426_", "_122427_", "_122429_", "_122430_", "_122432_", "_122433_", "_122435_", "_122436_",
  "_122438_", "_122439_", "_130183_", "_130928_", "_131288_", "_131289_", "_131290_", "_131291_",
  "_131292_", "_131293_", "_131294_", "_131295_", "_131296_", "_131297_", "_131298_", "_131299_",
  "_131300_", "_131301_", "_131302_", "_131303_", "_131304_", "_131305_", "_131337_", "_131339_",
  "_131340_", "_131343_", "_131344_", "_137524_", "_137525_", "_137526_", "_137527_", "_137528_",
  "_137529_", "_137533_", "_137534_", "_137535_", "_137675_", "_137676_", "_137677_", "_139030_",
  "_139031_", "rebuffer1381", "rebuffer2500", "remap10728", "remap10733", "remap10734",
  "remap10735", "remap10736", "remap10737", "remap10738", "remap10753", "remap10781", "remap10782",
  "remap11839"
]
reason = "ECO 1 adds the FRAME_LOAD registers, the status transfer's new bits and clock leaf buffers for them to the clock tree, and removes the read-data gates that no longer drive anything"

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

# The ECO's own targets, derived in the specification's section ECO 1 from
# the patch's synthesis and its edit list
[[goal]]
figure = "cells_added"
max = 810

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
