// Word output unit testbench

`timescale 1ns / 1ps

module word_output_tb;
  import wfst_pkg::*;

  // clock
  logic clk = 1'b0;
  always #0.588 clk = ~clk;

  // ports
  logic shift_en = 1'b0;
  logic rst = 1'b1;
  logic stream_start = 1'b0;
  logic rec_valid = 1'b0;
  word_record_t rec_data = '0;
  logic rec_ready;
  logic word_valid;
  logic [31:0] word_data;
  logic word_ready = 1'b0;
  logic [15:0] st_words;

  word_output u_dut (
    .clk(clk),
    .shift_en(shift_en),
    .rst(rst),
    .stream_start(stream_start),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .st_words(st_words)
  );

  // random numbers
  int unsigned rng_state = 32'h1;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int below(int n);
    return int'(rnd() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // scoreboard
  word_record_t queue [$];
  logic [15:0] model_words = '0;
  longint cycle = 0;
  longint pushes = 0;
  longint pops = 0;
  longint counted = 0;
  bit last_push = 1'b0;
  int error_count = 0;
  string first_error = "";
  string section = "reset";

  localparam int ERROR_LIMIT = 8;

  function automatic void report_error(string msg);
    error_count++;
    if (first_error == "") begin
      first_error = $sformatf("cycle %0d in %s: %s", cycle, section, msg);
    end
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d, %s: %s", cycle, section, msg);
    end
  endfunction

  function automatic bit model_full();
    return queue.size() >= WORD_FIFO_DEPTH;
  endfunction

  function automatic string show(word_record_t record);
    return $sformatf("word %h frame %0d final %0d", record.word, record.end_frame, record.final_word);
  endfunction

  // Check the outputs against the model. This runs at the falling edge, after
  // the registers have settled and before the next inputs are driven.
  function automatic void check_outputs();
    if (st_words !== model_words) begin
      report_error($sformatf("WORDS count st_words %h, expected %h (%0d records entered, %0d taken)",
                             st_words, model_words, pushes, pops));
    end
    if (rec_ready !== !model_full()) begin
      report_error($sformatf("rec_ready %b with %0d records queued", rec_ready, queue.size()));
    end
    if (word_valid !== (queue.size() != 0)) begin
      report_error($sformatf("word_valid %b with %0d records queued", word_valid, queue.size()));
    end else if (word_valid && word_data !== queue[0]) begin
      report_error($sformatf("word_data %h, expected %h (%s)", word_data, 32'(queue[0]), show(queue[0])));
    end
  endfunction

  // Take the handshakes as the rising edge will see them and move the model
  // to the state after that edge. Clear wins over a push in the same cycle.
  function automatic void update_model();
    bit push;
    bit pop;
    push = rec_valid && rec_ready;
    pop = word_valid && word_ready;
    last_push = push && !rst;
    if (rst) begin
      queue.delete();
      model_words = '0;
      return;
    end
    if (pop && queue.size() != 0) begin
      void'(queue.pop_front());
      pops++;
    end
    if (push) begin
      queue.push_back(rec_data);
      pushes++;
    end
    if (stream_start) begin
      model_words = '0;
    end else if (push && rec_data.word != '0) begin
      model_words = model_words + 16'd1;
      counted++;
    end
  endfunction

  // Run one cycle with the inputs as they stand. The inputs settle at the
  // falling edge and are sampled a little later, well before the rising edge.
  task automatic tick();
    #0.2;
    update_model();
    @(negedge clk);
    cycle++;
    check_outputs();
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      tick();
    end
  endtask

  function automatic word_record_t make_record(logic [15:0] word, bit final_word = 1'b0);
    word_record_t record;
    record.word = word;
    record.end_frame = 12'(below(4096));
    record.final_word = final_word;
    record.reserved = '0;
    return record;
  endfunction

  // Offer one record and hold it until it enters the FIFO.
  task automatic push_record(word_record_t record, int limit = 100000);
    int waited = 0;
    rec_valid = 1'b1;
    rec_data = record;
    tick();
    while (!last_push && waited < limit) begin
      tick();
      waited++;
    end
    if (!last_push) begin
      report_error($sformatf("record %s never entered", show(record)));
    end
    rec_valid = 1'b0;
  endtask

  // Offer the pending records in turn for some cycles. An offer stays up
  // until it is taken, as the handshake requires.
  word_record_t pending [$];

  task automatic offer(int cycles);
    repeat (cycles) begin
      rec_valid = pending.size() != 0;
      if (rec_valid) begin
        rec_data = pending[0];
      end
      tick();
      if (last_push) begin
        void'(pending.pop_front());
      end
    end
    rec_valid = 1'b0;
  endtask

  task automatic reset(int cycles);
    rec_valid = 1'b0;
    stream_start = 1'b0;
    rst = 1'b1;
    idle(cycles);
    rst = 1'b0;
  endtask

  task automatic drain(int limit = 1000);
    word_ready = 1'b1;
    while (queue.size() != 0 && limit > 0) begin
      tick();
      limit--;
    end
    if (queue.size() != 0) begin
      report_error($sformatf("%0d records still queued after the drain", queue.size()));
    end
  endtask

  task automatic expect_words(logic [15:0] value, string what);
    if (model_words !== value) begin
      report_error($sformatf("bench model holds WORDS %h, the case needs %h (%s)", model_words, value, what));
    end
    if (st_words !== value) begin
      report_error($sformatf("WORDS count st_words %h, expected %h (%s)", st_words, value, what));
    end
    $display("  %s: WORDS %h, expected %h", what, st_words, value);
  endtask

  task automatic begin_section(string name);
    section = name;
    $display("word_output_tb: %s", name);
  endtask

  // case 1
  task automatic test_full_fifo();
    int offered = 24;
    begin_section("FIFO filled with the word port held off");
    reset(4);
    word_ready = 1'b0;

    // offer 24 records with the port held off
    for (int n = 0; n < offered; n++) begin
      pending.push_back(make_record(16'(1 + below(16'hFFFE))));
    end
    offer(offered);
    if (pushes != WORD_FIFO_DEPTH || pending.size() != offered - WORD_FIFO_DEPTH) begin
      report_error($sformatf("%0d of %0d offered records entered with the port held off", pushes, offered));
    end
    $display("  offered %0d records for %0d cycles, %0d entered, rec_ready %b",
             offered, offered, pushes, rec_ready);
    expect_words(16'(WORD_FIFO_DEPTH), "FIFO full");

    // hold the full FIFO with the next offer up
    offer(3000);
    expect_words(16'(WORD_FIFO_DEPTH), "after 3000 cycles full");

    // Release the port a few cycles at a time. The held offers enter as room
    // appears, and the count must follow the records that entered.
    for (int round = 0; round < 6; round++) begin
      word_ready = 1'b1;
      offer(1 + below(4));
      word_ready = 1'b0;
      offer(300);
      $display("  round %0d: %0d entered, %0d taken, %0d queued", round, pushes, pops, queue.size());
      expect_words(16'(pushes), "count of the records that entered");
    end
    if (pending.size() != 0) begin
      report_error($sformatf("%0d offered records never entered", pending.size()));
    end
    drain();
    idle(100);
    expect_words(16'(pushes), "after the drain");
    $display("  %0d entered, %0d taken", pushes, pops);
  endtask

  // case 2
  task automatic test_start_with_queued_records();
    begin_section("START with the previous stream still queued");
    reset(4);
    word_ready = 1'b0;

    // previous stream, ending in a final record with word 0
    push_record(make_record(16'h0101));
    push_record(make_record(16'h0102));
    push_record(make_record(16'h0103));
    push_record(make_record(16'h0000, 1'b1));
    idle(3);
    expect_words(16'd3, "previous stream queued");

    // START
    stream_start = 1'b1;
    tick();
    stream_start = 1'b0;
    idle(2);
    expect_words(16'd0, "after START, old records still queued");
    if (queue.size() != 4) begin
      report_error($sformatf("%0d records queued after START, expected 4", queue.size()));
    end

    // new stream of three words
    push_record(make_record(16'h0201));
    push_record(make_record(16'h0202));
    push_record(make_record(16'h0203, 1'b1));
    idle(2);
    expect_words(16'd3, "new stream queued behind the old one");
    drain();
    idle(20);
    expect_words(16'd3, "after the drain");
  endtask

  // case 3
  task automatic test_word_zero_and_start_edges();
    begin_section("records with word 0 and pushes next to START");
    reset(4);
    word_ready = 1'b1;

    // records with word 0 alone
    for (int n = 0; n < 5; n++) begin
      push_record(make_record(16'h0000, 1'b1));
    end
    idle(3);
    expect_words(16'd0, "five records with word 0");
    push_record(make_record(16'h1234));
    push_record(make_record(16'h0000, 1'b1));
    push_record(make_record(16'hFFFF));
    idle(3);
    expect_words(16'd2, "two words among records with word 0");

    // A push in the cycle of START. The record enters the FIFO but the
    // clear is expected to win, so the count reads 0.
    $display("  expecting a push in the START cycle to enter the FIFO and the clear to win, WORDS 0");
    idle(4);
    rec_valid = 1'b1;
    rec_data = make_record(16'h0777);
    stream_start = 1'b1;
    if (rec_ready !== 1'b1) begin
      report_error("rec_ready 0 with room in the FIFO before the START cycle");
    end
    tick();
    stream_start = 1'b0;
    rec_valid = 1'b0;
    expect_words(16'd0, "push in the START cycle");

    // push in the cycle after START
    stream_start = 1'b1;
    tick();
    stream_start = 1'b0;
    push_record(make_record(16'h0778));
    expect_words(16'd1, "push in the cycle after START");

    // Push a word in the cycle after a final record with word 0, then
    // take the core through a reset with records queued.
    word_ready = 1'b0;
    push_record(make_record(16'h0000, 1'b1));
    push_record(make_record(16'h0779));
    push_record(make_record(16'h077A));
    idle(2);
    expect_words(16'd3, "word 0 between words");
    reset(2);
    idle(2);
    expect_words(16'd0, "after a reset");
    push_record(make_record(16'h077B));
    idle(1);
    expect_words(16'd1, "first word after the reset");
    drain();
  endtask

  // case 4
  task automatic test_random(int cycles);
    int rec_percent;
    int ready_percent;
    int zero_percent;
    int starts = 0;
    int resets = 0;
    longint first_push = pushes;
    longint first_pop = pops;
    begin_section("random traffic");
    reset(3);
    for (int done = 0; done < cycles; done++) begin

      // change the traffic mix now and then
      if (done % 500 == 0) begin
        rec_percent = below(101);
        ready_percent = below(101);
        zero_percent = below(40);
      end

      // Offer a new record only once the previous offer was taken, to keep
      // valid and data stable as the handshake requires.
      if (!rec_valid || last_push) begin
        rec_valid = chance(rec_percent);
        if (chance(zero_percent)) begin
          rec_data = make_record(16'h0000, 1'b1);
        end else begin
          rec_data = make_record(16'(1 + below(16'hFFFE)), chance(5));
        end
      end
      word_ready = chance(ready_percent);
      stream_start = chance(1);
      starts += int'(stream_start);

      // The stabilizer is reset with the word output, so its offer falls.
      if (below(2000) == 0) begin
        resets++;
        stream_start = 1'b0;
        rst = 1'b1;
        rec_valid = 1'b0;
        repeat (1 + below(3)) begin
          tick();
        end
        rst = 1'b0;
      end else begin
        tick();
      end
    end
    stream_start = 1'b0;
    rec_valid = 1'b0;
    drain();
    $display("  %0d cycles, %0d entered, %0d taken, %0d STARTs, %0d resets, WORDS %h",
             cycles, pushes - first_push, pops - first_pop, starts, resets, st_words);
  endtask

  // case 4, count wrap
  task automatic test_wrap();
    longint records = 65536 + 40;
    bit seen_top = 1'b0;
    bit seen_wrap = 1'b0;
    begin_section("WORDS wrapping at 16 bits");
    reset(3);
    word_ready = 1'b1;
    rec_valid = 1'b1;
    for (longint n = 0; n < records; n++) begin
      rec_data = make_record(16'(1 + below(16'hFFFE)));
      tick();
      if (!rec_ready) begin
        report_error("rec_ready 0 with the port draining");
      end
      if (st_words === 16'hFFFF) begin
        seen_top = 1'b1;
      end else if (seen_top && st_words === 16'h0000) begin
        seen_wrap = 1'b1;
      end
      if ((n + 1) % 16384 == 0) begin
        $display("  %0d records pushed, WORDS %h", n + 1, st_words);
      end
    end
    rec_valid = 1'b0;
    drain();
    idle(3);
    if (!seen_wrap) begin
      report_error("WORDS never went from FFFF to 0000");
    end
    expect_words(16'(records), "after 65576 words");
  endtask

  task automatic finish_run();
    $display("word_output_tb: %0d cycles, %0d records entered, %0d taken, %0d counted",
             cycle, pushes, pops, counted);
    if (error_count == 0) begin
      $display("PASS word_output_tb");
    end else begin
      $display("FAIL word_output_tb: %0d errors, first at %s", error_count, first_error);
    end
    $finish;
  endtask

  // run the cases
  initial begin
    int seed = 1;
    int cycles = 40000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    rng_state = 32'h9e3779b9 ^ seed;
    if (rng_state == 0) begin
      rng_state = 1;
    end
    $display("word_output_tb: seed %0d, %0d random cycles", seed, cycles);
    @(negedge clk);

    test_full_fifo();
    test_start_with_queued_records();
    test_word_zero_and_start_edges();
    test_random(cycles);
    test_wrap();
    finish_run();
  end

endmodule
