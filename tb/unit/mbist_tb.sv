// Memory BIST unit testbench
`timescale 1ns/1ps

module mbist_tb;

  localparam int PAIRS = 7;
  localparam int MACROS = 2 * PAIRS;

  // Fault selection: 0 none, 1 A DOUT stuck, 2 B DOUT stuck, 3 A BIST DIN stuck,
  // 4 B BIST address bit stuck, 5 B BIST DIN stuck, 6 bank access during the BIST_EN guard
  int fault = 0;
  int fault_macro = 5;
  int fault_bit = 17;
  int fault_value = 1;
  int expect_macro = -1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.5 clk = ~clk;

  // Sequencer
  logic              bist_request;
  logic              bist_drain;
  logic              datapath_idle;
  logic              bist_restart;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_failed;
  logic [13:0]       bist_fail;
  logic              bist_run;
  logic [3:0]        bist_code;
  logic [7:0]        bist_addr;
  logic              bist_clear;
  logic [13:0]       pair_fail;

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_request  (bist_request),
    .bist_drain    (bist_drain),
    .datapath_idle (datapath_idle),
    .bist_restart  (bist_restart),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_failed   (bist_failed),
    .bist_fail     (bist_fail),
    .bist_run      (bist_run),
    .bist_code     (bist_code),
    .bist_addr     (bist_addr),
    .bist_clear    (bist_clear),
    .pair_fail     (pair_fail)
  );

  // Functional traffic of the datapath model
  logic              traffic;
  logic [MACROS-1:0] func_a_men;
  logic [MACROS-1:0] func_a_wen;
  logic [MACROS-1:0] func_b_men;
  logic [MACROS-1:0] func_b_wen;
  logic [7:0]        func_addr;
  logic [31:0]       func_data;

  always_ff @(posedge clk) begin
    func_addr <= 8'($urandom);
    func_data <= $urandom;
    for (int m = 0; m < MACROS; m++) begin
      func_a_men[m] <= traffic & ($urandom_range(0, 1) == 1);
      func_a_wen[m] <= $urandom_range(0, 1) == 1;
      func_b_men[m] <= traffic & ($urandom_range(0, 1) == 1);
      func_b_wen[m] <= 1'b1;
    end
  end

  // Pairs, macros and DOUT flops
  logic [31:0] a_dout [MACROS];
  logic [31:0] b_dout [MACROS];
  logic [31:0] a_dout_q [MACROS];
  logic [31:0] b_dout_q [MACROS];
  logic [31:0] fault_mask;

  assign fault_mask = 32'd1 << fault_bit;

  function automatic logic [31:0] stuck(input logic [31:0] word, input int kind, input int macro);
    if (fault == kind && fault_macro == macro) begin
      return fault_value != 0 ? (word | fault_mask) : (word & ~fault_mask);
    end
    return word;
  endfunction

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      a_dout_q[m] <= stuck(a_dout[m], 1, m);
      b_dout_q[m] <= stuck(b_dout[m], 2, m);
    end
  end

  logic [PAIRS-1:0] bist_en;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic [1:0]  a_bist_men;
    logic [1:0]  a_bist_wen;
    logic [1:0]  a_bist_ren;
    logic [1:0]  b_bist_men;
    logic [1:0]  b_bist_wen;
    logic [1:0]  b_bist_ren;
    logic [7:0]  a_bist_addr;
    logic [7:0]  b_bist_addr;
    logic [63:0] a_bist_din;
    logic [63:0] a_bist_bm;
    logic [63:0] b_bist_din;
    logic [63:0] b_bist_bm;
    logic [1:0]  fail;

    mbist_pair #(.MACROS(2)) u_pair (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .bist_run    (bist_run),
      .bist_code   (bist_code),
      .bist_addr   (bist_addr),
      .bist_clear  (bist_clear),
      .bist_en     (bist_en[pair]),
      .a_bist_men  (a_bist_men),
      .a_bist_wen  (a_bist_wen),
      .a_bist_ren  (a_bist_ren),
      .b_bist_men  (b_bist_men),
      .b_bist_wen  (b_bist_wen),
      .b_bist_ren  (b_bist_ren),
      .a_bist_addr (a_bist_addr),
      .b_bist_addr (b_bist_addr),
      .a_bist_din  (a_bist_din),
      .a_bist_bm   (a_bist_bm),
      .b_bist_din  (b_bist_din),
      .b_bist_bm   (b_bist_bm),
      .a_dout_q    ({a_dout_q[2*pair+1], a_dout_q[2*pair]}),
      .b_dout_q    ({b_dout_q[2*pair+1], b_dout_q[2*pair]}),
      .fail        (fail)
    );

    assign pair_fail[2*pair+1:2*pair] = fail;

    for (genvar index = 0; index < 2; index++) begin : gen_macro
      localparam int MACRO = 2 * pair + index;
      logic [7:0] b_addr_used;

      assign b_addr_used = (fault == 4 && fault_macro == MACRO)
                         ? (fault_value != 0 ? (b_bist_addr | 8'(1 << (fault_bit % 8)))
                                             : (b_bist_addr & ~8'(1 << (fault_bit % 8))))
                         : b_bist_addr;

      sram_2p_256x32 u_sram (
        .clk         (clk),
        .scan_en     (1'b0),
        .a_men       (func_a_men[MACRO]),
        .a_wen       (func_a_wen[MACRO]),
        .a_ren       (~func_a_wen[MACRO]),
        .a_addr      (func_addr),
        .a_din       (func_data),
        .a_bm        (32'hFFFF_FFFF),
        .a_dout      (a_dout[MACRO]),
        .b_men       (func_b_men[MACRO]),
        .b_wen       (func_b_wen[MACRO]),
        .b_ren       (1'b0),
        .b_addr      (~func_addr),
        .b_din       (~func_data),
        .b_bm        (32'hFFFF_FFFF),
        .b_dout      (b_dout[MACRO]),
        .bist_en     (bist_en[pair]),
        .a_bist_men  (a_bist_men[index]),
        .a_bist_wen  (a_bist_wen[index]),
        .a_bist_ren  (a_bist_ren[index]),
        .a_bist_addr (a_bist_addr),
        .a_bist_din  (stuck(a_bist_din[32*index +: 32], 3, MACRO)),
        .a_bist_bm   (a_bist_bm[32*index +: 32]),
        .b_bist_men  (b_bist_men[index]),
        .b_bist_wen  (b_bist_wen[index]),
        .b_bist_ren  (b_bist_ren[index]),
        .b_bist_addr (b_addr_used),
        .b_bist_din  (stuck(b_bist_din[32*index +: 32], 5, MACRO)),
        .b_bist_bm   (b_bist_bm[32*index +: 32])
      );
    end
  end

  // Count pattern clock edges while a pair should be idle
  int idle_pattern_edges = 0;

  always @(posedge gen_pair[3].u_pair.pattern_clk) begin
    if (rst_n && !bist_run && !bist_en[3]) begin
      idle_pattern_edges++;
    end
  end

  // Drain model: traffic stops a few cycles after bist_drain, idle follows
  int drain_delay = 20;
  int restart_count = 0;

  always_ff @(posedge clk) begin
    if (bist_restart) begin
      restart_count <= restart_count + 1;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic run_bist(output int cycles);
    int start_restarts;
    start_restarts = restart_count;
    @(posedge clk);
    bist_request <= 1'b1;
    @(posedge clk);
    bist_request <= 1'b0;
    cycles = 1;
    @(posedge clk);
    check(bist_busy && bist_drain && !bist_done, "busy and drain after the request");

    // Stop traffic and report idle after the drain delay. The guard fault reports
    // idle while traffic is still running.
    if (fault == 6) begin
      datapath_idle <= 1'b1;
    end
    repeat (drain_delay) begin
      @(posedge clk);
      cycles++;
      check(!bist_run, "march waits for the drain");
    end
    traffic <= 1'b0;
    @(posedge clk);
    datapath_idle <= 1'b1;

    // Second request while busy must be ignored
    bist_request <= 1'b1;
    @(posedge clk);
    bist_request <= 1'b0;
    cycles += 2;
    while (!bist_done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000) begin
        check(0, "BIST did not finish");
        break;
      end
    end
    check(!bist_busy && !bist_drain && bist_restart, "busy and drain low, restart pulse at done");
    datapath_idle <= 1'b0;
    traffic <= 1'b1;
    repeat (40) @(posedge clk);
    check(restart_count == start_restarts + 1, "no second run from the ignored request");
    check(bist_done, "done holds until the next start");
  endtask

  int cycles;
  logic [13:0] expected_fail;

  initial begin
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("expect_macro=%d", expect_macro));
    $display("mbist_tb: fault %0d macro %0d bit %0d value %0d", fault, fault_macro, fault_bit, fault_value);
    bist_request = 1'b0;
    datapath_idle = 1'b0;
    traffic = 1'b0;
    repeat (5) @(posedge clk);
    #2 rst_n = 1'b1;
    traffic = 1'b1;
    repeat (30) @(posedge clk);
    check(idle_pattern_edges == 0, "pattern clock stopped outside BIST");
    check(!bist_done && !bist_failed && bist_fail == 0, "clean status after reset");

    $display("mbist_tb: first run");
    run_bist(cycles);
    $display("mbist_tb: request to done %0d cycles, drain %0d, fail flags %h", cycles, drain_delay, bist_fail);
    expected_fail = (fault == 0 || fault == 6) ? 14'd0 : 14'(1 << fault_macro);
    // Expect another macro with +expect_macro to see the comparison fail
    if (expect_macro >= 0) begin
      expected_fail = 14'(1 << expect_macro);
    end
    check(bist_fail == expected_fail, $sformatf("fail flags %h, expected %h", bist_fail, expected_fail));
    check(bist_failed == (expected_fail != 0), "fail summary");

    $display("mbist_tb: second run");
    run_bist(cycles);
    check(bist_fail == expected_fail, $sformatf("fail flags %h on the second run", bist_fail));
    check(idle_pattern_edges == 0, $sformatf("pattern clock edges outside BIST: %0d", idle_pattern_edges));

    // Abort a run with a reset in the march, away from a clock edge
    $display("mbist_tb: reset in the march");
    traffic <= 1'b0;
    datapath_idle <= 1'b1;
    @(posedge clk);
    bist_request <= 1'b1;
    @(posedge clk);
    bist_request <= 1'b0;
    repeat (1000 + $urandom_range(0, 2000)) @(posedge clk);
    check(bist_run && bist_en != 0, "march running before the reset");
    #1.3;
    rst_n = 1'b0;
    repeat (15) @(posedge clk);
    check(bist_en == 0 && !bist_busy && !bist_done && bist_fail == 0, "reset clears BIST");
    #2.1;
    rst_n = 1'b1;
    datapath_idle <= 1'b0;
    traffic <= 1'b1;
    repeat (20) @(posedge clk);
    idle_pattern_edges = 0;
    repeat (20) @(posedge clk);
    check(idle_pattern_edges == 0, "pattern clock stopped after the reset");

    $display("mbist_tb: run after the reset");
    run_bist(cycles);
    check(bist_fail == expected_fail, $sformatf("fail flags %h after the reset", bist_fail));

    if (errors == 0) begin
      $display("mbist_tb: PASS");
    end else begin
      $display("mbist_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
