// Graph-fetch model

module wfst_arc_fetch
  import wfst_model_pkg::*;
  import wfst_stim_pkg::*;
  import wfst_scoreboard_pkg::*;
(
  input  logic        clk,
  input  logic        arcreq_valid,
  output logic        arcreq_ready,
  input  logic [47:0] arcreq_data,
  output logic        arc0_valid,
  input  logic        arc0_ready,
  output logic [71:0] arc0_data,
  output logic        arc1_valid,
  input  logic        arc1_ready,
  output logic [71:0] arc1_data
);

  wfst_graph      graph;
  wfst_rng        rng;
  wfst_scoreboard sb;
  wfst_deal_e     deal = DEAL_RANDOM;
  int             latency_min = 32;
  int             latency_max = 32;
  int             gap_percent = 0;
  int             ready_percent = 100;
  longint         withhold = 0;
  bit             flush_request = 0;
  bit             enabled = 0;
  longint         cycle = 0;

  bit [71:0] lane_beats[2][$];
  longint    lane_due[2][$];

  initial begin
    rng = new(1);
    arcreq_ready = 0;
    arc0_valid = 0;
    arc1_valid = 0;
    arc0_data = '0;
    arc1_data = '0;
  end

  function automatic bit [71:0] beat(arc_t a, bit last);
    bit [71:0] d;
    d = '0;
    d[71:48] = a.dest;
    d[47:36] = a.pdf;
    d[35:20] = a.word;
    d[19:4] = a.weight;
    d[3] = last;
    d[1] = a.dest_eps;
    return d;
  endfunction

  // queue one lane's answer, a single empty beat when it holds no arc
  function automatic void queue_answer(int lane, arc_t arcs[$], bit split, longint held);
    longint due;
    bit [71:0] empty;
    due = cycle + rng.range(latency_min, latency_max) + held;
    if (arcs.size() == 0) begin
      empty = '0;
      empty[3] = 1;
      empty[2] = 1;
      lane_beats[lane].push_back(empty);
      lane_due[lane].push_back(due);
    end
    foreach (arcs[i]) begin
      lane_beats[lane].push_back(beat(arcs[i], i == arcs.size() - 1));
      lane_due[lane].push_back(due);
    end
    if (sb != null)
      sb.on_answer(lane, (arcs.size() == 0) ? 1 : arcs.size(), split);
  endfunction

  // deal a split answer in turns over the lanes, so the parts differ by one arc at most
  function automatic void deal_arcs(arc_t arcs[$], ref arc_t part[2][$]);
    int order[$];
    int first;
    foreach (arcs[i])
      order.push_back(i);
    first = 0;

    // shuffle the list and pick the lane that takes the odd arc
    if (deal == DEAL_RANDOM) begin
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = rng.range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      first = rng.range(0, 1);
    end
    foreach (order[k])
      part[(first + k) % 2].push_back(arcs[order[k]]);
  endfunction

  // answer one request on its lane, or deal a split answer out over both lanes
  function automatic void answer(bit [47:0] request);
    int unsigned  lane;
    bit           pass;
    int unsigned  state;
    bit           split;
    wfst_arc_list list;
    arc_t         arcs[$];
    arc_t         part[2][$];
    longint       held;
    lane = request[47:46];
    pass = request[45];
    state = request[44:21];
    split = request[10];
    list = (graph == null) ? null : graph.arcs_of(state, pass);
    if (list != null)
      arcs = list.arcs;

    // hold back the next emitting answer once, when the test asks for it
    held = 0;
    if (!pass && withhold > 0) begin
      held = withhold;
      withhold = 0;
    end
    if (!split) begin
      queue_answer((lane == 0) ? 0 : 1, arcs, 0, held);
      return;
    end
    deal_arcs(arcs, part);
    queue_answer(0, part[0], 1, held);
    queue_answer(1, part[1], 1, held);
    if (sb != null)
      sb.on_split(cycle);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (flush_request) begin
      for (int l = 0; l < 2; l++) begin
        lane_beats[l] = {};
        lane_due[l] = {};
      end
      if (sb != null)
        sb.on_flush();
      arc0_valid <= 0;
      arc1_valid <= 0;
      arcreq_ready <= 0;
      flush_request = 0;
    end else begin
      if (arcreq_valid && arcreq_ready)
        answer(arcreq_data);
      arcreq_ready <= enabled && rng.chance(ready_percent);

      // lane 0
      if (arc0_valid && arc0_ready) begin
        void'(lane_beats[0].pop_front());
        void'(lane_due[0].pop_front());
        if (sb != null)
          sb.on_beat(0, arc0_data[3]);
      end
      if (!(arc0_valid && !arc0_ready)) begin
        if (lane_beats[0].size() > 0 && lane_due[0][0] <= cycle && !rng.chance(gap_percent)) begin
          arc0_valid <= 1;
          arc0_data <= lane_beats[0][0];
        end else begin
          arc0_valid <= 0;
        end
      end

      // lane 1
      if (arc1_valid && arc1_ready) begin
        void'(lane_beats[1].pop_front());
        void'(lane_due[1].pop_front());
        if (sb != null)
          sb.on_beat(1, arc1_data[3]);
      end
      if (!(arc1_valid && !arc1_ready)) begin
        if (lane_beats[1].size() > 0 && lane_due[1][0] <= cycle && !rng.chance(gap_percent)) begin
          arc1_valid <= 1;
          arc1_data <= lane_beats[1][0];
        end else begin
          arc1_valid <= 0;
        end
      end
    end
  end

endmodule
