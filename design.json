{
  "top": "wfst_decoder",
  "files": [
    "rtl/wfst_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/cdc_handshake.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_2048x39.sv",
    "rtl/rf_128x64.sv",
    "rtl/token_bank.sv",
    "rtl/bank_crossbar.sv",
    "rtl/arc_lane.sv",
    "rtl/score_loader.sv",
    "rtl/arc_requester.sv",
    "rtl/prune_control.sv",
    "rtl/frame_sequencer.sv",
    "rtl/bp_store.sv",
    "rtl/ref_counter.sv",
    "rtl/bp_sweeper.sv",
    "rtl/stabilizer.sv",
    "rtl/word_output.sv",
    "rtl/status_counters.sv",
    "rtl/ahb_regs.sv",
    "rtl/wfst_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfst_tb",
    "files": [
      "model/wfst_model.sv",
      "tb/wfst_stim_pkg.sv",
      "tb/wfst_scoreboard_pkg.sv",
      "tb/wfst_arc_fetch.sv",
      "tb/wfst_score_source.sv",
      "tb/wfst_word_sink.sv",
      "tb/wfst_ahb_master.sv",
      "tb/wfst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=r1_stale_slot +seed=2",
      "+test=r2_overflow +seed=3",
      "+test=r3_slot_race +seed=4",
      "+test=r5_pool +seed=5",
      "+test=r6_one_bank +seed=6",
      "+test=r7_wrap +seed=7",
      "+test=end_of_stream +seed=8",
      "+test=resets +seed=9",
      "+test=ahb +seed=10",
      "+test=words +seed=11",
      "+test=restart +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wfst_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_arcs_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}