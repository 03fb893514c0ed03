// Queue and table occupancy peaks

package occupancy_pkg;

  // row kinds
  localparam int HIGH = 0;
  localparam int LOW = 1;
  localparam int COUNT = 2;

  // rows, with one row per bank or lane where a unit has several
  localparam int CROSSBAR_QUEUE = 0;
  localparam int CROSSBAR_IN_FLIGHT = 4;
  localparam int CROSSBAR_CREDIT = 5;
  localparam int LANE_FIFO = 6;
  localparam int COMMIT_FIFO = 8;
  localparam int SURVIVOR_FIFO = 9;
  localparam int REQUEST_BUFFER = 10;
  localparam int FREE_LIST_HIGH = 11;
  localparam int FREE_LIST_LOW_FILL = 12;
  localparam int FREE_LIST_EMPTY_FILL = 13;
  localparam int FREE_LIST_HIGH_LAP = 14;
  localparam int FREE_LIST_LOW = 15;
  localparam int FREE_LIST_EMPTY = 16;
  localparam int LOST_WORDS = 17;
  localparam int ALLOC_SLOTS = 18;
  localparam int ALLOC_SLOTS_BANK = 19;
  localparam int SWEEP_VISITS = 23;
  localparam int SWEEP_LAPS = 24;
  localparam int WORD_FIFO = 25;
  localparam int BANK_INPUT = 26;
  localparam int BANK_EPS = 30;
  localparam int BANK_SCAN = 34;
  localparam int BANK_RESIDENT = 38;
  localparam int BANK_OCCUPIED = 42;
  localparam int BANK_LISTED = 46;
  localparam int BANK_PREFETCH = 50;
  localparam int STAB_SURVIVORS = 54;
  localparam int STAB_RING = 55;
  localparam int STAB_RECENT = 56;
  localparam int STAB_TAGGED = 57;
  localparam int STAB_TAG_INDEX = 58;
  localparam int REF_COMMIT = 59;
  localparam int REF_INC = 61;
  localparam int REF_RECENT = 63;
  localparam int HIST_BIN = 64;
  localparam int ROWS = 65;

  // where the design is now
  int     graph = -1;
  int     frame = 0;
  longint cycle = 0;
  bit     lap_done = 0;

  string  name [ROWS];
  int     depth [ROWS];
  int     kind [ROWS];
  bit     seen [ROWS];
  longint value [ROWS];
  int     at_graph [ROWS];
  int     at_frame [ROWS];
  longint at_cycle [ROWS];

  function automatic void define(int row, string text, int size, int row_kind);
    name[row] = text;
    depth[row] = size;
    kind[row] = row_kind;
  endfunction

  function automatic void place(int row, int where_graph, int where_frame, longint where_cycle);
    at_graph[row] = where_graph;
    at_frame[row] = where_frame;
    at_cycle[row] = where_cycle;
  endfunction

  function automatic void high_at(int row, longint level, int where_graph, int where_frame, longint where_cycle);
    if (!seen[row] || level > value[row]) begin
      value[row] = level;
      place(row, where_graph, where_frame, where_cycle);
    end
    seen[row] = 1;
  endfunction

  function automatic void high(int row, longint level);
    high_at(row, level, graph, frame, cycle);
  endfunction

  function automatic void low(int row, longint level);
    if (!seen[row] || level < value[row]) begin
      value[row] = level;
      place(row, graph, frame, cycle);
    end
    seen[row] = 1;
  endfunction

  // A count keeps the place of its first event.
  function automatic void add(int row, longint amount);
    if (!seen[row]) begin
      value[row] = 0;
      place(row, graph, frame, cycle);
    end
    if (value[row] == 0 && amount != 0)
      place(row, graph, frame, cycle);
    value[row] += amount;
    seen[row] = 1;
  endfunction

  function automatic void report();
    string kind_text;
    for (int row = 0; row < ROWS; row++) begin
      if (name[row] == "") begin
        $display("OCCUPANCY error: row %0d has no monitor bound", row);
        continue;
      end
      kind_text = kind[row] == HIGH ? "high" : (kind[row] == LOW ? "low" : "count");
      if (!seen[row])
        $display("OCCUPANCY %s depth %0d value none graph -1 frame 0 cycle 0: %s", kind_text, depth[row], name[row]);
      else
        $display("OCCUPANCY %s depth %0d value %0d graph %0d frame %0d cycle %0d: %s", kind_text, depth[row], value[row],
                 at_graph[row], at_frame[row], at_cycle[row], name[row]);
    end
  endfunction

endpackage

// Stream, frame and cycle
module occupancy_decoder (
  input logic        clk,
  input logic        rst,
  input logic        stream_start,
  input logic        frame_begin,
  input logic [11:0] frame
);

  int     fixed_graph;
  int     seed;
  int     streams = 0;
  int     frames = 0;
  longint cycles = 0;

  // Take the graph from +graph, or count it from +seed as the workload does
  initial begin
    if (!$value$plusargs("graph=%d", fixed_graph))
      fixed_graph = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
  end

  always @(posedge clk) begin
    cycles++;
    occupancy_pkg::cycle = cycles;
    if (!rst && stream_start) begin
      occupancy_pkg::graph = fixed_graph >= 0 ? fixed_graph : seed + streams;
      streams++;
    end
    if (!rst && frame_begin)
      frames++;
    occupancy_pkg::frame = frame;
  end

  final begin
    $display("OCCUPANCY run streams %0d frames %0d cycles %0d", streams, frames, cycles);
    occupancy_pkg::report();
  end

endmodule

// Bank queues and credit
module occupancy_crossbar #(
  parameter int QUEUE_DEPTH = 16,
  parameter int LANES = 2
) (
  input logic            clk,
  input logic            rst,
  input logic [3:0][4:0] count,
  input logic [1:0][3:0] inflight
);
  import occupancy_pkg::*;

  initial begin
    for (int b = 0; b < 4; b++)
      define(CROSSBAR_QUEUE + b, $sformatf("bank_crossbar queue, bank %0d", b), QUEUE_DEPTH, HIGH);
    define(CROSSBAR_IN_FLIGHT, "bank_crossbar candidates in flight", QUEUE_DEPTH - 2 * LANES, HIGH);
    define(CROSSBAR_CREDIT, "bank_crossbar fullest queue plus in flight", QUEUE_DEPTH, HIGH);
  end

  always @(posedge clk) begin
    int flight;
    int fullest;
    if (!rst) begin
      flight = int'(inflight[0]) + int'(inflight[1]);
      fullest = 0;
      for (int b = 0; b < 4; b++) begin
        high(CROSSBAR_QUEUE + b, count[b]);
        if (int'(count[b]) > fullest)
          fullest = count[b];
      end
      high(CROSSBAR_IN_FLIGHT, flight);
      high(CROSSBAR_CREDIT, fullest + flight);
    end
  end

endmodule

// Outstanding requests, commits and survivors
module occupancy_requester #(
  parameter int LANE_DEPTH = 32,
  parameter int COMMIT_DEPTH = 16,
  parameter int SURVIVOR_DEPTH = 256
) (
  input logic            clk,
  input logic            rst,
  input logic [1:0][5:0] lane_count,
  input logic [4:0]      commit_count,
  input logic [8:0]      survivor_count,
  input logic [1:0]      request_count
);
  import occupancy_pkg::*;

  initial begin
    for (int l = 0; l < 2; l++)
      define(LANE_FIFO + l, $sformatf("arc_requester lane_entries, lane %0d", l), LANE_DEPTH, HIGH);
    define(COMMIT_FIFO, "arc_requester commit FIFO", COMMIT_DEPTH, HIGH);
    define(SURVIVOR_FIFO, "arc_requester survivor_entries", SURVIVOR_DEPTH, HIGH);
    define(REQUEST_BUFFER, "arc_requester request buffer", 2, HIGH);
  end

  always @(posedge clk) begin
    if (!rst) begin
      high(LANE_FIFO, lane_count[0]);
      high(LANE_FIFO + 1, lane_count[1]);
      high(COMMIT_FIFO, commit_count);
      high(SURVIVOR_FIFO, survivor_count);
      high(REQUEST_BUFFER, request_count);
    end
  end

endmodule

// Free list and allocation slots
module occupancy_bp_store #(
  parameter int FREE_LIST_DEPTH = 128
) (
  input logic       clk,
  input logic       rst,
  input logic       active,
  input logic [7:0] free_count,
  input logic [3:0] pf_req,
  input logic [7:0] slot_busy
);
  import occupancy_pkg::*;

  initial begin
    define(FREE_LIST_HIGH, "bp_store free list, fullest", FREE_LIST_DEPTH, HIGH);
    define(FREE_LIST_LOW_FILL, "bp_store free list, emptiest after the first fill", FREE_LIST_DEPTH, LOW);
    define(FREE_LIST_EMPTY_FILL, "bp_store free list empty with a prefetch waiting, cycles after the first fill", 0, COUNT);
    define(FREE_LIST_HIGH_LAP, "bp_store free list, fullest after the first lap", FREE_LIST_DEPTH, HIGH);
    define(FREE_LIST_LOW, "bp_store free list, emptiest after the first lap", FREE_LIST_DEPTH, LOW);
    define(FREE_LIST_EMPTY, "bp_store free list empty with a prefetch waiting, cycles after the first lap", 0, COUNT);
    define(ALLOC_SLOTS, "bp_store allocation slots (slot_data), all banks", 8, HIGH);
    for (int b = 0; b < 4; b++)
      define(ALLOC_SLOTS_BANK + b, $sformatf("bp_store allocation slots, bank %0d", b), 2, HIGH);
  end

  bit filled = 0;

  // The list counts as filled once it first reaches its depth in a stream
  always @(posedge clk) begin
    if (rst || !active)
      filled = 0;
    if (!rst && active) begin
      high(FREE_LIST_HIGH, free_count);
      if (free_count == 8'(FREE_LIST_DEPTH))
        filled = 1;
      if (filled) begin
        low(FREE_LIST_LOW_FILL, free_count);
        add(FREE_LIST_EMPTY_FILL, free_count == '0 && pf_req != '0);
      end
      if (lap_done) begin
        high(FREE_LIST_HIGH_LAP, free_count);
        low(FREE_LIST_LOW, free_count);
        add(FREE_LIST_EMPTY, free_count == '0 && pf_req != '0);
      end
    end
    if (!rst) begin
      high(ALLOC_SLOTS, $countones(slot_busy));
      for (int b = 0; b < 4; b++)
        high(ALLOC_SLOTS_BANK + b, $countones(slot_busy[2 * b +: 2]));
    end
  end

endmodule

// Sweeper laps and visits
module occupancy_sweeper #(
  parameter int VISITS = 4
) (
  input logic        clk,
  input logic        rst,
  input logic        flush,
  input logic [10:0] next_entry,
  input logic [2:0]  in_flight
);
  import occupancy_pkg::*;

  logic [6:0] last_block = '0;

  initial begin
    define(SWEEP_VISITS, "bp_sweeper visits in flight", VISITS, HIGH);
    define(SWEEP_LAPS, "bp_sweeper laps completed", 0, COUNT);
  end

  // The first lap ends when the visit pointer wraps past entry 2047
  always @(posedge clk) begin
    if (flush) begin
      lap_done = 0;
      last_block = '0;
    end else begin
      high(SWEEP_VISITS, in_flight);
      if (last_block == 7'h7F && next_entry[10:4] == 7'h00) begin
        lap_done = 1;
        add(SWEEP_LAPS, 1);
      end else begin
        add(SWEEP_LAPS, 0);
      end
      last_block = next_entry[10:4];
    end
  end

endmodule

// Committed-word FIFO
module occupancy_word_output #(
  parameter int WORD_FIFO_DEPTH = 16
) (
  input logic       clk,
  input logic       rst,
  input logic [4:0] count
);
  import occupancy_pkg::*;

  initial
    define(WORD_FIFO, "word_output committed-word FIFO", WORD_FIFO_DEPTH, HIGH);

  always @(posedge clk)
    if (!rst)
      high(WORD_FIFO, count);

endmodule

// Token bank buffers and tables
module occupancy_bank #(
  parameter int BANK = 0,
  parameter int SCAN_DEPTH = 4,
  parameter int BANK_CAP = 160,
  parameter int SLOTS = 256
) (
  input logic             clk,
  input logic             rst,
  input logic [1:0]       buf_count,
  input logic [1:0]       eps_count,
  input logic [2:0]       scan_count,
  input logic [7:0]       resident_count,
  input logic [SLOTS-1:0] occupied,
  input logic [SLOTS-1:0] listed,
  input logic [1:0]       prefetch_count,
  input logic             lost_word
);
  import occupancy_pkg::*;

  initial begin
    define(BANK_INPUT + BANK, $sformatf("token_bank buf_cand_q, bank %0d", BANK), 2, HIGH);
    define(BANK_EPS + BANK, $sformatf("token_bank eps_buf_q, bank %0d", BANK), 2, HIGH);
    define(BANK_SCAN + BANK, $sformatf("token_bank scan_buf_q, bank %0d", BANK), SCAN_DEPTH, HIGH);
    define(BANK_RESIDENT + BANK, $sformatf("token_bank residents, bank %0d", BANK), BANK_CAP, HIGH);
    define(BANK_OCCUPIED + BANK, $sformatf("token_bank occupied_q set, bank %0d", BANK), SLOTS, HIGH);
    define(BANK_LISTED + BANK, $sformatf("token_bank listed_q set, bank %0d", BANK), SLOTS, HIGH);
    define(BANK_PREFETCH + BANK, $sformatf("token_bank prefetched entries, bank %0d", BANK), 2, HIGH);
    if (BANK == 0)
      define(LOST_WORDS, "lost words (free list empty for a word), all banks", 0, COUNT);
  end

  always @(posedge clk) begin
    if (!rst) begin
      high(BANK_INPUT + BANK, buf_count);
      high(BANK_EPS + BANK, eps_count);
      high(BANK_SCAN + BANK, scan_count);
      high(BANK_RESIDENT + BANK, resident_count);
      high(BANK_OCCUPIED + BANK, $countones(occupied));
      high(BANK_LISTED + BANK, $countones(listed));
      high(BANK_PREFETCH + BANK, prefetch_count);
      add(LOST_WORDS, lost_word);
    end
  end

endmodule

// Survivor memory, ring and walk tags
module occupancy_stabilizer #(
  parameter int SURV_DEPTH = 8,
  parameter int RING_DEPTH = 8,
  parameter int RECENT_SURVIVORS = 8,
  parameter int ENTRIES = 2048
) (
  input logic                    clk,
  input logic                    rst,
  input logic                    stream_start,
  input logic [3:0]              surv_count,
  input logic [3:0]              ring_count,
  input logic                    ring_active,
  input logic [7:0]              recent_valid,
  input logic                    tag_clear,
  input logic [ENTRIES-1:0][1:0] tag
);
  import occupancy_pkg::*;

  bit     pending = 0;
  int     pending_graph;
  int     pending_frame;
  longint pending_cycle;

  initial begin
    define(STAB_SURVIVORS, "stabilizer survivor memory (surv_mem)", SURV_DEPTH, HIGH);
    define(STAB_RING, "stabilizer ring", RING_DEPTH, HIGH);
    define(STAB_RECENT, "stabilizer recent survivors", RECENT_SURVIVORS, HIGH);
    define(STAB_TAGGED, "stabilizer tagged entries in one stabilization", ENTRIES, HIGH);
    define(STAB_TAG_INDEX, "stabilizer largest tagged entry index", ENTRIES, HIGH);
  end

  // Count the tags a stabilization left, before the next one clears them
  task automatic count_tags();
    int marked;
    int top;
    marked = 0;
    top = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (tag[e] != 2'd0) begin
        marked++;
        top = e;
      end
    end
    high_at(STAB_TAGGED, marked, pending_graph, pending_frame, pending_cycle);
    high_at(STAB_TAG_INDEX, top, pending_graph, pending_frame, pending_cycle);
    pending = 0;
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      high(STAB_SURVIVORS, surv_count);
      high(STAB_RECENT, $countones(recent_valid));
      if (ring_active)
        high(STAB_RING, ring_count);
      if ((tag_clear || stream_start) && pending)
        count_tags();
      if (tag_clear) begin
        pending = 1;
        pending_graph = graph;
        pending_frame = frame;
        pending_cycle = cycle;
      end
    end
  end

  final
    if (pending)
      count_tags();

endmodule

// Reference pipeline queues
module occupancy_ref_counter #(
  parameter int INC_DEPTH = 4,
  parameter int RECENT_COMMITS = 8
) (
  input logic            clk,
  input logic            rst,
  input logic [1:0][1:0] commit_count,
  input logic [1:0][2:0] inc_count,
  input logic [7:0]      recent_valid
);
  import occupancy_pkg::*;

  initial begin
    for (int p = 0; p < 2; p++) begin
      define(REF_COMMIT + p, $sformatf("ref_counter commit queue, pipeline %0d", p), 2, HIGH);
      define(REF_INC + p, $sformatf("ref_counter increment queue, pipeline %0d", p), INC_DEPTH, HIGH);
    end
    define(REF_RECENT, "ref_counter recent commits", RECENT_COMMITS, HIGH);
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 2; p++) begin
        high(REF_COMMIT + p, commit_count[p]);
        high(REF_INC + p, inc_count[p]);
      end
      high(REF_RECENT, $countones(recent_valid));
    end
  end

endmodule

// Histogram bins
module occupancy_prune #(
  parameter int HIST_BINS = 64,
  parameter int COUNT_BITS = 10
) (
  input logic                                 clk,
  input logic                                 rst,
  input logic [HIST_BINS-1:0][COUNT_BITS-1:0] counts
);
  import occupancy_pkg::*;

  initial
    define(HIST_BIN, "prune_control largest histogram bin", (1 << COUNT_BITS) - 1, HIGH);

  always @(posedge clk) begin
    int largest;
    if (!rst) begin
      largest = 0;
      for (int bin = 0; bin < HIST_BINS; bin++)
        if (int'(counts[bin]) > largest)
          largest = counts[bin];
      high(HIST_BIN, largest);
    end
  end

endmodule

bind wfst_decoder occupancy_decoder u_occupancy (
  .clk(clk),
  .rst(rst),
  .stream_start(stream_start),
  .frame_begin(frame_begin),
  .frame(frame)
);

bind bank_crossbar occupancy_crossbar #(
  .QUEUE_DEPTH(QUEUE_DEPTH),
  .LANES(LANES)
) u_occupancy (
  .clk(clk),
  .rst(rst),
  .count({count_q[3], count_q[2], count_q[1], count_q[0]}),
  .inflight(lane_inflight)
);

bind arc_requester occupancy_requester #(
  .LANE_DEPTH(LANE_DEPTH),
  .COMMIT_DEPTH(COMMIT_DEPTH),
  .SURVIVOR_DEPTH(SURVIVOR_DEPTH)
) u_occupancy (
  .clk(clk),
  .rst(rst),
  .lane_count(lane_count),
  .commit_count(commit_count),
  .survivor_count(survivor_count),
  .request_count(request_count)
);

bind bp_store occupancy_bp_store #(
  .FREE_LIST_DEPTH(FREE_LIST_DEPTH)
) u_occupancy (
  .clk(clk),
  .rst(rst),
  .active(active),
  .free_count(free_count),
  .pf_req(pf_req),
  .slot_busy({slot_state[7] != SLOT_EMPTY, slot_state[6] != SLOT_EMPTY, slot_state[5] != SLOT_EMPTY, slot_state[4] != SLOT_EMPTY,
              slot_state[3] != SLOT_EMPTY, slot_state[2] != SLOT_EMPTY, slot_state[1] != SLOT_EMPTY, slot_state[0] != SLOT_EMPTY})
);

bind bp_sweeper occupancy_sweeper #(
  .VISITS(VISITS)
) u_occupancy (
  .clk(clk),
  .rst(rst),
  .flush(flush),
  .next_entry(next_entry),
  .in_flight(in_flight)
);

bind word_output occupancy_word_output #(
  .WORD_FIFO_DEPTH(WORD_FIFO_DEPTH)
) u_occupancy (
  .clk(clk),
  .rst(rst),
  .count(count)
);

bind token_bank occupancy_bank #(
  .BANK(BANK),
  .SCAN_DEPTH(SCAN_DEPTH),
  .BANK_CAP(BANK_CAP),
  .SLOTS(SLOTS)
) u_occupancy (
  .clk(clk),
  .rst(rst),
  .buf_count(buf_count_q),
  .eps_count(eps_count_q),
  .scan_count(scan_count_q),
  .resident_count(resident_count_q),
  .occupied(occupied_q),
  .listed(listed_q),
  .prefetch_count(pf_count),
  .lost_word(lost_word)
);

bind stabilizer occupancy_stabilizer #(
  .SURV_DEPTH(SURV_DEPTH),
  .RING_DEPTH(RING_DEPTH),
  .RECENT_SURVIVORS(RECENT_SURVIVORS),
  .ENTRIES(BP_ENTRIES)
) u_occupancy (
  .clk(clk),
  .rst(rst),
  .stream_start(stream_start),
  .surv_count(surv_count),
  .ring_count(ring_count),
  .ring_active(phase == PH_EMIT_WALK || phase == PH_EMIT_OUT),
  .recent_valid(recent_valid),
  .tag_clear(tag_clear),
  .tag(tag)
);

bind ref_counter occupancy_ref_counter #(
  .INC_DEPTH(INC_DEPTH),
  .RECENT_COMMITS(RECENT_COMMITS)
) u_occupancy (
  .clk(clk),
  .rst(rst),
  .commit_count({commit_count[1], commit_count[0]}),
  .inc_count({inc_count[1], inc_count[0]}),
  .recent_valid(recent_valid)
);

bind prune_control occupancy_prune #(
  .HIST_BINS(HIST_BINS),
  .COUNT_BITS(COUNT_BITS)
) u_occupancy (
  .clk(clk),
  .rst(rst),
  .counts(counts)
);
