// Bit-flip array and load syndrome unit testbench

`timescale 1ns/1ps

module bf_array_unit_tb;

  parameter int LANES = 128;

  localparam int PARTS = 128 / LANES;
  localparam int EVENT_WIDTH = 1184;
  localparam int MAX_CODEWORDS = 64;
  localparam int MAX_EVENTS = 65536;
  localparam int WORD_LINES = 224;
  localparam int EVENT_STEP = 1;
  localparam int EVENT_DECISION = 2;
  localparam int EVENT_CORRECTION = 3;
  localparam int EVENT_ROUND_END = 4;
  localparam int STEP_TIMEOUT = 2000;
  localparam int BCH_LATENCY = 9;

  logic clk = 1'b0;
  logic rst_n;
  logic [3:0] group_clk;
  logic scan_en;

  logic start;
  logic resume;
  logic [2:0] threshold;
  logic [5:0] iteration_limit;
  logic [7:0] bch_zero;
  logic iteration_end;
  logic converged;
  logic stalled;
  logic [5:0] iterations;
  logic idle;
  logic ldpc_zero;
  logic corr_valid;
  logic [6:0] corr_col;
  logic [6:0] corr_lane;
  logic corr_ready;
  logic col_valid;
  logic [6:0] col_index;
  logic col_part;
  logic [LANES-1:0] col_bits;
  logic rd_en_next;
  logic [6:0] rd_col_next;
  logic rd_part_next;
  logic [LANES-1:0] rd_hd;
  logic [LANES-1:0] rd_pin;
  logic wr_hd_en;
  logic wr_pin_en;
  logic [6:0] wr_col;
  logic wr_part;
  logic [LANES-1:0] wr_hd_data;
  logic [LANES-1:0] wr_hd_mask;
  logic [LANES-1:0] wr_pin_data;
  logic [LANES-1:0] wr_pin_mask;

  logic beat_valid;
  logic [6:0] beat_col;
  logic beat_half;
  logic [63:0] beat_data;
  logic busy;
  logic copy;
  logic clear;
  logic [1023:0] syndrome;

  logic [127:0] words [MAX_CODEWORDS*WORD_LINES];
  logic [47:0] config_words [MAX_CODEWORDS];
  logic [EVENT_WIDTH-1:0] events [MAX_EVENTS];
  logic [127:0] initial_pins [72];
  logic [31:0] counts [2];

  logic [127:0] hd_bank [72];
  logic [127:0] pin_bank [72];
  logic [LANES-1:0] hd_raw;
  logic [LANES-1:0] pin_raw;

  string vectors;
  int codewords;
  int errors = 0;
  int checked_steps = 0;
  int checked_corrections = 0;
  int checked_decisions = 0;
  int loaded = 0;
  int bad_frames = 0;
  int event_index = 0;
  int seed = 1;
  bit reset_done = 1'b0;

  logic [1023:0] store;

  // Gather the syndrome store from its slices
  for (genvar group = 0; group < 4; group++) begin : store_gen
    for (genvar row = 0; row < 8; row++) begin : row_gen
      assign store[128*row + 32*group +: 32] = dut.store_group[group].row_q[row];
    end
  end

  always #3.5 clk = ~clk;
  assign group_clk = {4{clk}};

  bf_array #(.LANES(LANES)) dut (
    .group_clk       (group_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .load_syndrome   (syndrome),
    .resume          (resume),
    .threshold       (threshold),
    .iteration_limit (iteration_limit),
    .bch_zero        (bch_zero),
    .iteration_end   (iteration_end),
    .converged       (converged),
    .stalled         (stalled),
    .iterations      (iterations),
    .idle            (idle),
    .ldpc_zero       (ldpc_zero),
    .corr_valid      (corr_valid),
    .corr_col        (corr_col),
    .corr_lane       (corr_lane),
    .corr_ready      (corr_ready),
    .col_valid       (col_valid),
    .col_index       (col_index),
    .col_part        (col_part),
    .col_bits        (col_bits),
    .rd_en_next      (rd_en_next),
    .rd_col_next     (rd_col_next),
    .rd_part_next    (rd_part_next),
    .rd_hd           (rd_hd),
    .rd_pin          (rd_pin),
    .wr_hd_en        (wr_hd_en),
    .wr_pin_en       (wr_pin_en),
    .wr_col          (wr_col),
    .wr_part         (wr_part),
    .wr_hd_data      (wr_hd_data),
    .wr_hd_mask      (wr_hd_mask),
    .wr_pin_data     (wr_pin_data),
    .wr_pin_mask     (wr_pin_mask)
  );

  load_syndrome loader (
    .group_clk  (group_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_col   (beat_col),
    .beat_half  (beat_half),
    .beat_data  (beat_data),
    .busy       (busy),
    .copy       (copy),
    .clear      (clear),
    .syndrome   (syndrome)
  );

  // Model the pair registers and the decoding bank
  // The pairs load the next step as the array's step register does and read in t0; the data comes back
  // from the DOUT flops two cycles later. Writes are registered and reach the bank in t4.
  logic rd_en_q;
  logic [6:0] rd_col_q;
  logic rd_part_q;
  logic wr_hd_en_q;
  logic wr_pin_en_q;
  logic [6:0] wr_col_q;
  logic wr_part_q;
  logic [LANES-1:0] wr_hd_data_q;
  logic [LANES-1:0] wr_hd_mask_q;
  logic [LANES-1:0] wr_pin_data_q;
  logic [LANES-1:0] wr_pin_mask_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      wr_hd_en_q <= 1'b0;
      wr_pin_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en_next;
      wr_hd_en_q <= wr_hd_en;
      wr_pin_en_q <= wr_pin_en;
    end
  end

  always @(posedge clk) begin
    rd_col_q <= rd_col_next;
    rd_part_q <= rd_part_next;
    wr_col_q <= wr_col;
    wr_part_q <= wr_part;
    wr_hd_data_q <= wr_hd_data;
    wr_hd_mask_q <= wr_hd_mask;
    wr_pin_data_q <= wr_pin_data;
    wr_pin_mask_q <= wr_pin_mask;
  end

  always @(posedge clk) begin
    if (rd_en_q) begin
      hd_raw <= hd_bank[rd_col_q][rd_part_q*LANES +: LANES];
      pin_raw <= pin_bank[rd_col_q][rd_part_q*LANES +: LANES];
    end
    rd_hd <= hd_raw;
    rd_pin <= pin_raw;
    for (int i = 0; i < LANES; i++) begin
      if (wr_hd_en_q && wr_hd_mask_q[i]) begin
        hd_bank[wr_col_q][wr_part_q*LANES + i] <= wr_hd_data_q[i];
      end
      if (wr_pin_en_q && wr_pin_mask_q[i]) begin
        pin_bank[wr_col_q][wr_part_q*LANES + i] <= wr_pin_data_q[i];
      end
    end
  end

  // The pairs' copy of the step register must follow the array's own, and idle must cover their writes
  always @(negedge clk) begin
    if (reset_done && (rd_en_q !== dut.t0_valid || (rd_en_q && (rd_col_q !== dut.t0_column || rd_part_q !== dut.t0_part)))) begin
      fail("pair copy of the read step differs from the step register");
    end
    if (reset_done && idle !== !(dut.t0_valid || dut.t1_valid || dut.t2_valid || dut.t3_valid || wr_hd_en_q || wr_pin_en_q)) begin
      fail($sformatf("idle %0b with a step in flight %0b or a bank write in the pair registers %0b", idle,
                     dut.t0_valid || dut.t1_valid || dut.t2_valid || dut.t3_valid, wr_hd_en_q || wr_pin_en_q));
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // Find the next event of a class at or after an index: 1 writes (step or correction), 2 decisions, 4 round ends
  function automatic int next_event(input int index, input int limit, input int class_code);
    int kind;
    for (int position = index; position < limit; position++) begin
      kind = events[position][1183:1176];
      if (class_code == 1 && (kind == EVENT_STEP || kind == EVENT_CORRECTION)) return position;
      if (class_code == 2 && kind == EVENT_DECISION) return position;
      if (class_code == 4 && kind == EVENT_ROUND_END) return position;
    end
    return limit;
  endfunction

  function automatic logic [1023:0] expected_syndrome(input int codeword);
    logic [1023:0] value;
    for (int row = 0; row < 8; row++) begin
      value[128*row +: 128] = words[codeword*WORD_LINES + 216 + row];
    end
    return value;
  endfunction

  // Check that no output is unknown (reduction XOR, since $isunknown misbehaves inside tasks in Icarus)
  task automatic check_known(input string when);
    if ((^{iteration_end, converged, stalled, iterations, idle, ldpc_zero, corr_ready, col_valid, col_index, col_part}) === 1'bx)
      fail({"unknown control output ", when});
    if ((^{rd_en_next, rd_col_next, rd_part_next, wr_hd_en, wr_pin_en, wr_col, wr_part, busy}) === 1'bx)
      fail({"unknown memory control output ", when});
    if ((^{col_bits, wr_hd_data, wr_hd_mask, wr_pin_data, wr_pin_mask, syndrome}) === 1'bx)
      fail({"unknown data output ", when});
  endtask

  // Present one beat for one cycle
  task automatic send_beat(input int column, input int half, input logic [63:0] data);
    while ($urandom_range(3) == 0) begin
      beat_valid = 1'b0;
      @(negedge clk);
    end
    beat_valid = 1'b1;
    beat_col = 7'(column);
    beat_half = half[0];
    beat_data = data;
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  // Feed the load syndrome unit, with a dropped partial frame now and then
  initial begin : load_process
    int frame_beats;
    beat_valid = 1'b0;
    beat_col = '0;
    beat_half = 1'b0;
    beat_data = '0;
    clear = 1'b0;
    wait (reset_done);
    for (int codeword = 0; codeword < codewords; codeword++) begin
      if (codeword > 0) begin
        @(posedge copy);
      end else begin
        @(negedge clk);
      end
      if (codeword % 3 == 1) begin
        frame_beats = $urandom_range(143, 1);
        for (int beat = 0; beat < frame_beats; beat++) begin
          send_beat(beat / 2, beat % 2, {$urandom, $urandom});
        end
        // Drop it in the cycle after its last beat, or together with the next frame's first beat
        if (codeword % 2 == 1) begin
          clear = 1'b1;
          @(negedge clk);
          clear = 1'b0;
        end else begin
          clear = 1'b1;
        end
        bad_frames++;
      end
      for (int beat = 0; beat < 144; beat++) begin
        if (beat == 0 && clear) begin
          beat_valid = 1'b1;
          beat_col = 7'd0;
          beat_half = 1'b0;
          beat_data = words[codeword*WORD_LINES][63:0];
          @(negedge clk);
          beat_valid = 1'b0;
          clear = 1'b0;
        end else begin
          send_beat(beat / 2, beat % 2, words[codeword*WORD_LINES + beat/2][64*(beat%2) +: 64]);
        end
      end
      loaded = codeword + 1;
    end
  end

  // Decode every codeword and compare with the model's trace
  initial begin : decode_process
    logic [EVENT_WIDTH-1:0] expected;
    logic [1023:0] expected_store;
    logic [1023:0] last_store;
    logic store_pending;
    int kind;
    int field_a;
    int field_b;
    int flags;
    int last_event;
    int wait_cycles;
    int bch_countdown [8];
    logic bch_value [8];
    logic ready_at_drive;
    logic [127:0] old_column;
    logic [127:0] new_column;
    logic first_iteration;
    int correction_event;
    int write_index;
    int decision_index;
    int round_end;
    bit codeword_done;
    bit in_round;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL: +vectors=DIR not given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({vectors, "/count.hex"}, counts);
    codewords = counts[0];
    if (codewords < 1 || codewords > MAX_CODEWORDS || counts[1] > MAX_EVENTS) begin
      $display("FAIL: bad vector counts %0d %0d", counts[0], counts[1]);
      $finish;
    end
    $readmemh({vectors, "/words.hex"}, words, 0, codewords*WORD_LINES - 1);
    $readmemh({vectors, "/config.hex"}, config_words, 0, codewords - 1);
    $readmemh({vectors, "/events.hex"}, events, 0, counts[1] - 1);
    $readmemh({vectors, "/pins.hex"}, initial_pins);
    $display("bf_array unit test: LANES %0d, %0d codewords, %0d events from %s", LANES, codewords, counts[1], vectors);

    for (int column = 0; column < 72; column++) begin
      pin_bank[column] = initial_pins[column];
      hd_bank[column] = '0;
    end

    // Reset, asserted once every process waits on it
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    scan_en = 1'b0;
    start = 1'b0;
    resume = 1'b0;
    copy = 1'b0;
    corr_valid = 1'b0;
    corr_col = 'x;
    corr_lane = 'x;
    threshold = 3'd2;
    iteration_limit = 6'd16;
    bch_zero = '0;
    for (int k = 0; k < 8; k++) begin
      bch_countdown[k] = 0;
    end
    repeat (3) @(negedge clk);
    check_known("in reset");
    rst_n = 1'b1;
    reset_done = 1'b1;
    @(negedge clk);
    check_known("after reset");
    if (!idle || !ldpc_zero || !corr_ready || busy) begin
      fail("idle, ldpc_zero, corr_ready or busy wrong after reset");
    end

    for (int codeword = 0; codeword < codewords; codeword++) begin
      last_event = event_index + int'(config_words[codeword][31:0]);

      // Wait for the load and for the array
      wait_cycles = 0;
      while (loaded <= codeword || busy || !idle) begin
        @(negedge clk);
        if (col_valid || wr_hd_en || wr_pin_en || wr_hd_en_q || wr_pin_en_q) begin
          fail("write while the array should be idle");
        end
        wait_cycles++;
        if (wait_cycles > 10000) begin
          $display("FAIL: timeout waiting for load of codeword %0d", codeword);
          $finish;
        end
      end
      if (syndrome !== expected_syndrome(codeword)) begin
        fail($sformatf("codeword %0d: load syndrome differs from the model", codeword));
      end

      // Swap in the codeword and start
      for (int column = 0; column < 72; column++) begin
        hd_bank[column] = words[codeword*WORD_LINES + column];
      end
      threshold = config_words[codeword][42:40];
      iteration_limit = config_words[codeword][37:32];
      copy = 1'b1;
      start = 1'b1;
      @(negedge clk);
      copy = 1'b0;
      start = 1'b0;
      if (syndrome !== '0) begin
        fail("load syndrome not restarted after copy");
      end

      store_pending = 1'b0;
      codeword_done = 1'b0;
      in_round = 1'b0;
      first_iteration = 1'b1;
      wait_cycles = 0;
      write_index = next_event(event_index, last_event, 1);
      decision_index = next_event(event_index, last_event, 2);
      correction_event = last_event;
      round_end = last_event;
      while (!codeword_done) begin

        // Drive the next correction of a BCH round
        ready_at_drive = corr_ready;
        corr_valid = 1'b0;
        corr_col = 'x;
        corr_lane = 'x;
        if (in_round && correction_event < round_end && $urandom_range(3) != 0) begin
          corr_valid = 1'b1;
          corr_col = events[correction_event][1174:1168];
          corr_lane = events[correction_event][1166:1160];
        end

        @(negedge clk);
        wait_cycles++;
        if (wait_cycles > STEP_TIMEOUT) begin
          $display("FAIL: codeword %0d stuck at write event %0d, decision event %0d", codeword, write_index, decision_index);
          $finish;
        end
        check_known("while decoding");
        if (corr_valid && ready_at_drive) begin
          correction_event = next_event(correction_event + 1, round_end, 1);
        end

        // Feed the latched BCH flags late
        for (int k = 0; k < 8; k++) begin
          if (bch_countdown[k] > 0) begin
            bch_countdown[k]--;
            if (bch_countdown[k] == 0) begin
              bch_zero[k] = bch_value[k];
            end
          end
        end

        // Compare the store one cycle after the toggle
        if (store_pending) begin
          if (store !== expected_store) begin
            fail($sformatf("codeword %0d: store differs after event %0d", codeword, write_index - 1));
          end
          store_pending = 1'b0;
        end

        if ((col_valid || wr_pin_en) && !wr_hd_en) begin
          fail("col_valid or wr_pin_en without a write");
        end
        if (idle && ldpc_zero !== (store == '0)) begin
          fail($sformatf("codeword %0d: ldpc_zero %0b while idle, store zero %0b", codeword, ldpc_zero, store == '0));
        end

        // Check the end of an iteration against the next decision
        if (iteration_end) begin
          expected = events[decision_index];
          field_a = expected[1175:1168];
          field_b = expected[1167:1160];
          if (decision_index >= last_event) begin
            fail($sformatf("codeword %0d: iteration end without a decision in the model", codeword));
          end else begin
            if (converged !== (field_a == 1) || stalled !== (field_a == 2)) begin
              fail($sformatf("codeword %0d iteration %0d: decision %0d expected, converged %0b stalled %0b", codeword, field_b, field_a, converged, stalled));
            end
            if (iterations != 6'(field_b)) begin
              fail($sformatf("codeword %0d: iterations %0d, model %0d", codeword, iterations, field_b));
            end
            checked_decisions++;
            if (field_a != 0) begin

              // Nothing may move after a stop
              for (int cycle = 0; cycle < 4; cycle++) begin
                if (wr_hd_en || wr_pin_en || col_valid || wr_hd_en_q || wr_pin_en_q || !idle) begin
                  fail($sformatf("codeword %0d: squashed step still active after the stop", codeword));
                end
                if (ldpc_zero !== (store == '0)) begin
                  fail($sformatf("codeword %0d: ldpc_zero %0b after the stop, store zero %0b", codeword, ldpc_zero, store == '0));
                end
                @(negedge clk);
              end
              if (store !== last_store) begin
                fail($sformatf("codeword %0d: store changed after the stop", codeword));
              end
              store_pending = 1'b0;
              if (field_a == 1) begin
                codeword_done = 1'b1;
              end else begin
                in_round = 1'b1;
                round_end = next_event(decision_index + 1, last_event, 4);
                correction_event = next_event(decision_index + 1, round_end, 1);
              end
            end
            decision_index = next_event(decision_index + 1, last_event, 2);
          end
        end

        // Check a write against the next step or correction
        if (wr_hd_en && !codeword_done) begin
          wait_cycles = 0;
          expected = events[write_index];
          kind = expected[1183:1176];
          field_a = expected[1175:1168];
          field_b = expected[1167:1160];
          flags = expected[1159:1152];
          old_column = hd_bank[wr_col];
          new_column = old_column;
          for (int i = 0; i < LANES; i++) begin
            if (wr_hd_mask[i]) begin
              new_column[wr_part*LANES + i] = wr_hd_data[i];
            end
          end
          if (write_index >= last_event) begin
            fail($sformatf("codeword %0d: write %0d.%0d after the model's last step", codeword, wr_col, wr_part));
          end else if (kind == EVENT_STEP) begin
            if (!col_valid || col_index != 7'(field_a) || col_part != 1'(field_b) || wr_col != 7'(field_a) || wr_part != 1'(field_b)) begin
              fail($sformatf("codeword %0d event %0d: step %0d.%0d expected, got write %0d.%0d col_valid %0b", codeword, write_index, field_a, field_b, wr_col, wr_part, col_valid));
            end
            if (col_bits !== expected[1024 +: LANES] || wr_hd_mask !== '1) begin
              fail($sformatf("codeword %0d event %0d: column %0d part %0d bits differ from the model", codeword, write_index, field_a, field_b));
            end
            if (wr_pin_en !== first_iteration || (first_iteration && (wr_pin_mask !== '1 || wr_pin_data !== '0))) begin
              fail($sformatf("codeword %0d event %0d: pin write wrong in step", codeword, write_index));
            end

            // Show the stale flag until the latest update the array allows
            if (flags[0]) begin
              bch_countdown[field_a / 8] = BCH_LATENCY;
              bch_value[field_a / 8] = flags[1];
              bch_zero[field_a / 8] = !flags[1];
            end
            if (field_a == 71 && field_b == PARTS - 1) begin
              first_iteration = 1'b0;
            end
            checked_steps++;
          end else begin
            if (col_valid || wr_col != 7'(field_a) || wr_part != 1'(field_b / LANES)) begin
              fail($sformatf("codeword %0d event %0d: correction %0d/%0d expected, got write %0d.%0d", codeword, write_index, field_a, field_b, wr_col, wr_part));
            end
            if (wr_hd_mask !== LANES'(1) << (field_b % LANES) || new_column !== (old_column ^ (128'(1) << field_b))) begin
              fail($sformatf("codeword %0d event %0d: correction data or mask wrong", codeword, write_index));
            end
            if (!wr_pin_en || wr_pin_mask !== wr_hd_mask || (wr_pin_data & wr_pin_mask) !== wr_pin_mask) begin
              fail($sformatf("codeword %0d event %0d: correction pin write wrong", codeword, write_index));
            end
            checked_corrections++;
          end
          expected_store = expected[1023:0];
          last_store = expected_store;
          store_pending = 1'b1;
          write_index = next_event(write_index + 1, last_event, 1);
        end

        // Finish a BCH round once every correction has landed
        if (in_round && correction_event >= round_end && write_index > round_end && idle && !store_pending && !corr_valid) begin
          flags = events[round_end][1159:1152];
          repeat ($urandom_range(4, 1)) @(negedge clk);
          if (ldpc_zero !== flags[0]) begin
            fail($sformatf("codeword %0d: ldpc_zero %0b after the round, model %0b", codeword, ldpc_zero, flags[0]));
          end
          in_round = 1'b0;
          if (flags[1]) begin
            resume = 1'b1;
            @(negedge clk);
            resume = 1'b0;
          end else begin
            codeword_done = 1'b1;
          end
        end
      end
      corr_valid = 1'b0;

      // Compare both banks with the model after the codeword
      @(negedge clk);
      for (int column = 0; column < 72; column++) begin
        if (hd_bank[column] !== words[codeword*WORD_LINES + 72 + column]) begin
          fail($sformatf("codeword %0d: column %0d differs from the model at the end", codeword, column));
        end
        if (pin_bank[column] !== words[codeword*WORD_LINES + 144 + column]) begin
          fail($sformatf("codeword %0d: pin word %0d differs from the model at the end", codeword, column));
        end
      end
      if (write_index != last_event || decision_index != last_event) begin
        fail($sformatf("codeword %0d: ended at write event %0d, decision event %0d of %0d", codeword, write_index, decision_index, last_event));
      end
      event_index = last_event;
      $display("codeword %0d done at %0t: %0d steps, %0d corrections, %0d decisions checked so far", codeword, $time, checked_steps, checked_corrections, checked_decisions);
    end

    if (bad_frames == 0 || checked_corrections == 0 || checked_decisions < codewords) begin
      fail("vectors did not cover dropped frames, corrections and decisions");
    end
    if (errors == 0) begin
      $display("PASS: LANES %0d, %0d steps, %0d corrections, %0d decisions, %0d dropped frames", LANES, checked_steps, checked_corrections, checked_decisions, bad_frames);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
