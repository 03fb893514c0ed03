# Clock-domain crossings and asynchronous inputs

# Settings and commands go from hclk to clk, and status comes back, through
# four-phase handshakes whose data is held until the acknowledge returns. Each
# path between the domains is bounded to one core period, so the held data has
# settled before the synchronized request can select it. Hold has no meaning there.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# rst_n is asynchronous and enters a two-flop synchronizer in the clk domain.
# It is launched from the core clock only so that the bound below has a start,
# and its path is bounded to one core period with no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn is asynchronous and enters a two-flop synchronizer in the hclk domain.
# It is launched from the fabric clock only so that the bound below has a start,
# and its path is bounded to one fabric period with no hold check.
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
