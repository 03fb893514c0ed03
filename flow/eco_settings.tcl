# ECO settings

# Layout
# A new cell is seeded at the mean of the cells that share a net with it.
# Nets with more pins than this (clocks, resets, enables) do not pull.
set eco_place_fanout 16
set eco_place_rounds 20
# A new flop joins the nearest leaf of its own clock within reach, in um.
# The core tree's BUFx8 leaves carry 41 to 49 sinks, most 45 to 47, so a
# start leaf takes new flops up to 48 sinks, and only while its estimated
# slew stays under the tree's bound by the guard (ps), because a leaf added
# later on the same parent net slows its input a little.
set eco_clock_leaf_fanout 48
set eco_clock_reach 5.0
set eco_clock_slew_guard 1.0
# Where no start leaf has room, a leaf buffer is added beside the nearest
# one. It takes half a start leaf's sinks, from a wider reach.
set eco_clock_new_leaf_fanout 24
set eco_clock_new_leaf_reach 15.0
# A new scan flop takes scan enable from a leaf of the tree within this
# reach in um that has room under the tree's own fanout, or else from a new
# leaf buffer beside it. A chain may grow past an even share of the new
# flops by this share of its length, which keeps the new flops on chains
# near them and the longest chain within 1% of even.
set eco_scan_enable_reach 15.0
set eco_scan_balance 0.01
# Detailed routes after a pin access failure, and rounds of antenna repair
set eco_route_retries 3
set eco_antenna_rounds 3

# Netlist
# The edit list of flow/eco_cones.py lies in this folder under FLOW_OUT,
# unless ECO_CONES names another. New combinational cells and nets take the
# prefix, new registers their synthesized names.
set eco_cones_dir eco_cones
set eco_prefix $::env(ECO_NAME)_
set eco_tie_low {TIELOx1_ASAP7_75t_L L}
set eco_tie_high {TIEHIx1_ASAP7_75t_L H}
