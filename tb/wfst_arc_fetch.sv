// Graph-fetch model

module wfst_arc_fetch
  import wfst_model_pkg::*;
  import wfst_stim_pkg::*;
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

  wfst_graph graph;
  wfst_rng   rng;
  int        latency_min = 32;
  int        latency_max = 32;
  int        gap_percent = 0;
  int        ready_percent = 100;
  bit        flush_request = 0;
  bit        enabled = 0;
  longint    cycle = 0;

  bit [71:0] lane0_beats[$];
  longint    lane0_due[$];
  bit [71:0] lane1_beats[$];
  longint    lane1_due[$];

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

  // queue the answer to one request on its lane
  function automatic void answer(bit [47:0] request);
    int unsigned lane;
    bit          pass;
    int unsigned state;
    longint      due;
    wfst_arc_list arcs;
    bit [71:0]   list[$];
    bit [71:0]   empty;
    lane = request[47:46];
    pass = request[45];
    state = request[44:21];
    due = cycle + rng.range(latency_min, latency_max);
    arcs = (graph == null) ? null : graph.arcs_of(state, pass);
    if (arcs == null || arcs.arcs.size() == 0) begin
      empty = '0;
      empty[3] = 1;
      empty[2] = 1;
      list.push_back(empty);
    end else begin
      foreach (arcs.arcs[i])
        list.push_back(beat(arcs.arcs[i], i == arcs.arcs.size() - 1));
    end
    foreach (list[i]) begin
      if (lane == 0) begin
        lane0_beats.push_back(list[i]);
        lane0_due.push_back(due);
      end else begin
        lane1_beats.push_back(list[i]);
        lane1_due.push_back(due);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (flush_request) begin
      lane0_beats = {};
      lane0_due = {};
      lane1_beats = {};
      lane1_due = {};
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
        void'(lane0_beats.pop_front());
        void'(lane0_due.pop_front());
      end
      if (!(arc0_valid && !arc0_ready)) begin
        if (lane0_beats.size() > 0 && lane0_due[0] <= cycle && !rng.chance(gap_percent)) begin
          arc0_valid <= 1;
          arc0_data <= lane0_beats[0];
        end else begin
          arc0_valid <= 0;
        end
      end

      // lane 1
      if (arc1_valid && arc1_ready) begin
        void'(lane1_beats.pop_front());
        void'(lane1_due.pop_front());
      end
      if (!(arc1_valid && !arc1_ready)) begin
        if (lane1_beats.size() > 0 && lane1_due[0] <= cycle && !rng.chance(gap_percent)) begin
          arc1_valid <= 1;
          arc1_data <= lane1_beats[0];
        end else begin
          arc1_valid <= 0;
        end
      end
    end
  end

endmodule
