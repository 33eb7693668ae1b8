// Wrapper unit testbench
`timescale 1ns/1ps

module wrappers_tb;

  logic clk = 1'b0;

  always #3.5 clk = ~clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Synchronizers
  logic sync_rst_n = 1'b1;
  logic sync_in = 1'b0;
  logic sync_out;
  logic reset_in = 1'b1;
  logic test_mode = 1'b0;
  logic reset_out;

  sync_2ff u_sync (
    .clk      (clk),
    .rst_n    (sync_rst_n),
    .data_in  (sync_in),
    .data_out (sync_out)
  );

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (reset_in),
    .test_mode (test_mode),
    .rst_n_out (reset_out)
  );

  // Clock cells
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic or_out;
  logic gated;

  clock_or u_or (
    .clk_a   (clk_a),
    .clk_b   (clk_b),
    .clk_out (or_out)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated)
  );

  int gated_edges = 0;

  always @(posedge gated) begin
    gated_edges++;
  end

  // SRAM wrapper
  logic        scan_en = 1'b0;
  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic        a_ren = 1'b0;
  logic [7:0]  a_addr = '0;
  logic [31:0] a_din = '0;
  logic [31:0] a_dout;
  logic        b_men = 1'b0;
  logic        b_ren = 1'b0;
  logic [7:0]  b_addr = '0;
  logic [31:0] b_dout;

  sram_2p_256x32 u_sram (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_men       (a_men),
    .a_wen       (a_wen),
    .a_ren       (a_ren),
    .a_addr      (a_addr),
    .a_din       (a_din),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (a_dout),
    .b_men       (b_men),
    .b_wen       (1'b0),
    .b_ren       (b_ren),
    .b_addr      (b_addr),
    .b_din       (32'h0),
    .b_bm        (32'h0),
    .b_dout      (b_dout),
    .bist_en     (1'b0),
    .a_bist_men  (1'b0),
    .a_bist_wen  (1'b0),
    .a_bist_ren  (1'b0),
    .a_bist_addr (8'h0),
    .a_bist_din  (32'h0),
    .a_bist_bm   (32'h0),
    .b_bist_men  (1'b0),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (1'b0),
    .b_bist_addr (8'h0),
    .b_bist_din  (32'h0),
    .b_bist_bm   (32'h0)
  );

  task automatic sram_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    a_men = 1'b1;
    a_wen = 1'b1;
    a_addr = address;
    a_din = data;
    @(negedge clk);
    a_men = 1'b0;
    a_wen = 1'b0;
  endtask

  task automatic sram_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk);
    b_men = 1'b1;
    b_ren = 1'b1;
    b_addr = address;
    @(negedge clk);
    b_men = 1'b0;
    b_ren = 1'b0;
    data = b_dout;
  endtask

  logic [31:0] word;

  initial begin
    $display("wrappers_tb: synchronizers");
    sync_rst_n = 1'b0;
    reset_in = 1'b0;
    #1;
    check(!sync_out && !reset_out, "reset values");
    @(negedge clk);
    sync_rst_n = 1'b1;
    sync_in = 1'b1;
    reset_in = 1'b1;
    @(negedge clk);
    check(!sync_out && !reset_out, "one edge: still low");
    @(negedge clk);
    check(sync_out && reset_out, "two edges: released");
    #1.2;
    reset_in = 1'b0;
    sync_rst_n = 1'b0;
    #0.1;
    check(!reset_out && !sync_out, "asynchronous assertion");
    test_mode = 1'b1;
    #0.1;
    check(!reset_out, "bypass passes a low reset");
    reset_in = 1'b1;
    #0.1;
    check(reset_out, "bypass releases at once");
    test_mode = 1'b0;
    #0.1;
    check(!reset_out, "synchronizer still in reset after the bypass");

    $display("wrappers_tb: clock cells");
    for (int pattern = 0; pattern < 4; pattern++) begin
      clk_a = pattern[0];
      clk_b = pattern[1];
      #0.1;
      check(or_out == (clk_a | clk_b), "clock_or");
    end

    // Gate: enable taken while clk is low, a change while clk is high waits
    @(posedge clk);
    #1 enable = 1'b1;
    #0.1;
    check(!gated, "enable rising during the high phase does not cut a pulse");
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check(gated_edges == 2, $sformatf("gate open: %0d edges", gated_edges));
    @(posedge clk);
    #1 enable = 1'b0;
    #0.1;
    check(gated, "enable falling during the high phase keeps the pulse");
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check(gated_edges == 0, "gate closed");
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, "test enable opens the gate");
    test_enable = 1'b0;

    $display("wrappers_tb: SRAM wrapper");
    sram_write(8'd7, 32'h1234_5678);
    sram_read(8'd7, word);
    check(word == 32'h1234_5678, $sformatf("read back %h", word));
    scan_en = 1'b1;
    sram_write(8'd7, 32'hDEAD_BEEF);
    scan_en = 1'b0;
    sram_read(8'd7, word);
    check(word == 32'h1234_5678, "scan_en blocks the write");
    scan_en = 1'b1;
    sram_read(8'd7, word);
    scan_en = 1'b0;
    check(word == 32'h1234_5678, "DOUT holds while scan_en blocks the read");

    if (errors == 0) begin
      $display("wrappers_tb: PASS");
    end else begin
      $display("wrappers_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
