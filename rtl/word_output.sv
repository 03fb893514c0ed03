// Committed word output

module word_output
  import wfst_pkg::*;
(
  input  logic clk,
  input  logic shift_en,
  input  logic rst,
  input  logic stream_start,

  // records from the stabilizer
  input  logic rec_valid,
  input  word_record_t rec_data,
  output logic rec_ready,

  // word port
  output logic word_valid,
  output logic [31:0] word_data,
  input  logic word_ready,

  output logic [15:0] st_words
);

  localparam int PTR_BITS = $clog2(WORD_FIFO_DEPTH);

  word_record_t fifo_mem [WORD_FIFO_DEPTH];
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS:0] count;
  logic push;
  logic pop;

  assign rec_ready = count != (PTR_BITS + 1)'(WORD_FIFO_DEPTH);
  assign push = rec_valid && rec_ready;
  assign pop = count != '0 && word_ready;

  // hold the head until it is taken
  // A record is withdrawn as soon as the synchronized reset rises, so it is
  // not taken at the edge at which the reset reaches the flops.
  assign word_valid = count != '0 && !rst;
  assign word_data = fifo_mem[rd_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // write each entry through its own clock gate
  for (genvar e = 0; e < WORD_FIFO_DEPTH; e++) begin : g_fifo_mem
    gated_register #(
      .WIDTH($bits(word_record_t))
    ) u_entry (
      .clk(clk),
      .test_en(shift_en),
      .load(push && int'(wr_ptr) == e),
      .d(rec_data),
      .q(fifo_mem[e])
    );
  end

  // count words as they enter the FIFO, not the empty final record
  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      st_words <= '0;
    end else if (push && rec_data.word != '0) begin
      st_words <= st_words + 1'b1;
    end
  end

endmodule
