# Flow settings

# Design and kit
set design wfst_decoder
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set flavors {LVT SLVT RVT}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_2048x39 fakeregfile_128x64}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]

# RVT is read for the port driver and the clock gates that the RTL names.
# DFFHQx4 has no scan twin.
set dont_use {*_ASAP7_75t_R DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DHL* DLL*}

# Floorplan
set die_area {0 0 240 240}
set core_area {2 2 238 238}
set site asap7sc7p5t
set macro_halo 2.0
# The outline comes from 53% utilization of the placed cells and macros at
# RTL freeze. Release 1.6 places at 54.1% with its clock-gated queues and
# spare cells, and the ceiling leaves 0.9 points over that, about twice what
# the repair stage adds before the check.
set utilization_max 55.0

# Macro places by region: master, instance pattern, lower left x y, orientation.
# Within a column the instances stack upward in the order of their paths. The
# LEF puts every macro's pins on its west edge, so MY turns them to face east.
# Stacked SRAMs stand 0.48 um (ten M4 tracks) apart, because their end pins lie
# 48 nm inside the outline and a wire on one would break the 72 nm spacing to
# the wide obstruction of an abutting neighbour.
# The two banks of a column stand 2.4 um apart, because the pins at the ends
# of both overflowed the 0.48 um slot between them in global routing.
set macro_places {
  {fakeram7_2048x39   u_bp_store.*          2.0    40.0   MY}
  {fakeregfile_128x64 u_ref_counter.*       54.0   86.0   R0}
  {fakeregfile_128x64 u_ref_counter.*       54.0   140.0  R0}
  {fakeram_256x64     gen_bank?0?.u_bank.*  112.0  30.0   MY}
  {fakeram_256x64     gen_bank?0?.u_bank.*  112.0  72.48  MY}
  {fakeram_256x64     gen_bank?1?.u_bank.*  112.0  116.88 MY}
  {fakeram_256x64     gen_bank?1?.u_bank.*  112.0  159.36 MY}
  {fakeram_256x64     gen_bank?2?.u_bank.*  164.0  30.0   R0}
  {fakeram_256x64     gen_bank?2?.u_bank.*  164.0  72.48  R0}
  {fakeram_256x64     gen_bank?3?.u_bank.*  164.0  116.88 R0}
  {fakeram_256x64     gen_bank?3?.u_bank.*  164.0  159.36 R0}
  {fakeram_256x128    gen_lane?0?.u_lane.*  180.72 30.0   MY}
  {fakeram_256x128    gen_lane?1?.u_lane.*  180.72 114.48 MY}
}

# Pins by edge: pattern, edge, start and end along the edge in um. The
# floorplan places each pin from flow/pin_places.csv, and the floorplan check
# holds the placed pins to these ranges.
set pin_places {
  {{arc0_*}                    right  30  114}
  {{arcreq_*}                  right  114 126}
  {{arc1_*}                    right  126 210}
  {{score_*}                   top    112 238}
  {{word_*}                    bottom 26  110}
  {{hclk hresetn ahb_*}        bottom 114 200}
  {{scan_en test_mode scan_*}  bottom 202 237}
  {{rst_n}                     bottom 6   12}
}
# The core clock's pin sits on an M5 track (12 nm plus a multiple of 48 nm),
# because the router flags a pin off its layer's tracks.
set clock_pin {clk bottom 3.036}

# Routing layers. Signals may use M1 to M7, and the router starts at M2
# because M1 holds the cells' own pins.
set signal_layers M1-M7
set clock_layers M4-M7
set min_routing_layer M2
set max_routing_layer M7

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: rails, then straps by layer as width, pitch and offset in um
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 5.4 0.3}
set strap_m6 {0.288 5.4 0.513}
set strap_m7 {0.544 10.8 1.0}
set strap_m8_m9_width 1.6
set strap_pair_offset 1.56
set bump_pitch 50.0
set strap_m8_m9_pitch 6.25
set bump_origin {25.0 25.0}
set bump_file flow/bumps.csv
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Scan
set scan_chains_core 7
set scan_chains_fabric 1
set scan_async_inputs {rst_n hresetn}
set scan_strip 10.0
set scan_enable_fanout 32
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_root BUFx12f_ASAP7_75t_L

# Placement
set place_density 0.65
set place_seed 1
set timing_repair_setup_margin 0

# Clock tree. The core clock runs east on a trunk in the south band, climbs
# the store channel, the bank channel and the lane strip on risers, and the
# tree builder takes over at a tap on top of each riser. Risers are given by
# name, x and the west edge of the strip that their tap serves, in um. The
# clock buffers are SLVT, which took about 30 ps off the insertion delay at
# the slow corner against LVT.
set clock_root {4.0 4.0}
set clock_trunk_y 10.0
set clock_tap_y 120.0
set clock_risers {{store 38.2 0.0} {bank 146.4 112.0} {lane 217.7 180.72}}
set clock_trunk_layers M6-M7
set clock_riser_layers M7-M7
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_clock_gate ICGx5_ASAP7_75t_L
# Register clock gates: each drives at most this many flops itself, spread
# over at most this half-perimeter in um, which keeps its slew within 50 ps
# at SS with this cell
set register_gate_loads 20
set register_gate_span 12
set register_clock_gate ICGx5_ASAP7_75t_SL
set clock_pad_buffer BUFx4_ASAP7_75t_SL
set clock_pad_least 20
set clock_pad_rounds 4
set clock_estimate_layer M5
set clock_max_skew 40
set clock_max_slew 50
# Hold repair aims this far past the hold check, in ps. On the 50 worst
# endpoints at ff of release 1.3's final layout, in both modes, the
# global-route estimate read hold 2.0 ps better than sign-off's extraction on
# average and 6.4 ps at most, leaving out an SRAM input that it read 14 ps
# better. The repair on extracted wires after detailed routing mends those.
set hold_margin 10

# Clock limits of the specification, in ps. Sign-off holds the clock pins'
# slew to 60 ps at the typical corner, and the clock report holds it so at
# every corner that it reads, the slow one included.
set clock_insertion_max 350
set clock_skew_max 80
set clock_slew_max 60

# Routing. Global routing keeps back a share of each layer's tracks for the
# detailed router, the most on M2 and M3, where the cells' pins are reached.
set global_route_adjustments {M2 0.5 M3 0.35 M4 0.15 M5 0.2 M6 0.1 M7 0.15}
set global_route_iterations 100
# Repair on the global-route estimate keeps slew this far under the limits,
# in percent, because detailed routing lengthened the wires of the inverted
# test_mode net enough to put two pins 3% over the limit at sign-off.
set routed_slew_margin 10
# Slots between stacked macros (up to this gap in um) that global routing
# keeps off on these layers, up to this distance from the pin edge in um
set slot_gap_max 1.0
set slot_layers {M2 M3 M4}
set slot_pin_clearance 1.0
# Register files whose pins get a band without V4 and M5 in front of them, and
# the band's reach out from the pins in um
set pin_band_masters {fakeregfile_128x64}
set pin_band_layers {V4 M5}
set pin_band_width 0.3
set route_seed 0
# The flow's own extraction, with the constraints read on it, read the 50
# worst endpoints at ff 0.6 ps better than sign-off on average and 4.1 ps at
# most on release 1.3's layout, and 1.3 and 6.5 ps on the first layout built
# with that rereading. The worst was a path from the store tap to the bank tap,
# whose riser sign-off reads slower. The last hold repair covers that gap
# above the 5 ps that sign-off must show.
set routed_hold_margin 12
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Layout stream. The kit ships no layout for its SRAM and register file
# models, so those cells stay empty in the GDS.
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds \
                   $platform/gds/asap7sc7p5t_28_R_220121a.gds]
set gds_empty_cells {fakeram.* fakeregfile.*}
