// Gate-level reset check
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF = 3.5;
  localparam real REG_HALF = 10.0;
  localparam real RESET_NS = 100.0;

  int window = 50;
  int settle = 4;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [63:0] ch_data = '0;
  logic        ch_valid = 1'b0;
  logic        ch_last = 1'b0;
  logic        pl_ready = 1'b1;
  logic        st_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire         ch_ready;
  wire  [63:0] pl_data;
  wire         pl_valid;
  wire         pl_last;
  wire  [31:0] st_word;
  wire         st_valid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  chimaera_ecc dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .ch_data    (ch_data),
    .ch_valid   (ch_valid),
    .ch_last    (ch_last),
    .ch_ready   (ch_ready),
    .pl_data    (pl_data),
    .pl_valid   (pl_valid),
    .pl_last    (pl_last),
    .pl_ready   (pl_ready),
    .st_word    (st_word),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // Count unknown bits of a control output or a bus
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  int errors = 0;
  int reset_errors = 0;
  int samples = 0;
  int pl_data_unknown = 0;
  int st_word_unknown = 0;
  int reg_rdata_unknown = 0;
  bit checking = 1'b0;
  bit in_reset = 1'b0;

  // Check the control outputs at one sample point
  task automatic check_controls(input string where);
    logic [6:0] controls;
    controls = {ch_ready, pl_valid, pl_last, st_valid, reg_ack, mbist_done, mbist_fail};
    if ($isunknown(controls) || $isunknown(scan_out)) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0.1f ns %s: ch_ready %b pl_valid %b pl_last %b st_valid %b reg_ack %b mbist_done %b mbist_fail %b scan_out %b",
                 $realtime, where, ch_ready, pl_valid, pl_last, st_valid, reg_ack, mbist_done, mbist_fail,
                 scan_out);
    end
    pl_data_unknown = unknown_bits(pl_data, 64) > pl_data_unknown ? unknown_bits(pl_data, 64) : pl_data_unknown;
    st_word_unknown = unknown_bits(st_word, 32) > st_word_unknown ? unknown_bits(st_word, 32) : st_word_unknown;
    reg_rdata_unknown = unknown_bits(reg_rdata, 32) > reg_rdata_unknown ? unknown_bits(reg_rdata, 32) : reg_rdata_unknown;
    samples++;
  endtask

  // Sample in the middle of every core_clk and reg_clk cycle
  always @(negedge core_clk) if (checking) check_controls("core_clk");
  always @(negedge reg_clk) if (checking) check_controls("reg_clk");

  // Check the handshake outputs low during the reset, from the first edge on
  always @(negedge core_clk) begin
    if (in_reset && (ch_ready !== 1'b0 || pl_valid !== 1'b0 || st_valid !== 1'b0 || reg_ack !== 1'b0)) begin
      reset_errors++;
      if (reset_errors <= 20)
        $display("ERROR %0.1f ns in reset: ch_ready %b pl_valid %b st_valid %b reg_ack %b", $realtime,
                 ch_ready, pl_valid, st_valid, reg_ack);
    end
  end

  initial begin
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("settle=%d", settle));

    // Hold both resets for the minimum length
    $display("four_state: both resets low for %0.0f ns, flops start unknown", RESET_NS);
    #(CORE_HALF);
    in_reset = 1'b1;
    #(RESET_NS - CORE_HALF);
    in_reset = 1'b0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("four_state: resets released at %0.1f ns", $realtime);

    // Check every cycle of the window after a few cycles
    repeat (settle) @(posedge core_clk);
    checking = 1'b1;
    $display("four_state: checking from %0.1f ns for %0d core_clk cycles", $realtime, window);
    repeat (window) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    $display("four_state: %0d samples after the reset, %0d with an unknown control output", samples, errors);
    $display("four_state: %0d samples in the reset with ch_ready, pl_valid, st_valid or reg_ack not low", reset_errors);
    $display("four_state: unknown data bits at the end: pl_data %0d of 64, st_word %0d of 32, reg_rdata %0d of 32",
             unknown_bits(pl_data, 64), unknown_bits(st_word, 32), unknown_bits(reg_rdata, 32));
    $display("four_state: most unknown data bits in one sample: pl_data %0d, st_word %0d, reg_rdata %0d",
             pl_data_unknown, st_word_unknown, reg_rdata_unknown);
    $display("four_state: end of simulation at %0.1f ns", $realtime);
    if (errors == 0 && reset_errors == 0 && samples >= window)
      $display("FOUR_STATE PASS %0d samples, no unknown control output", samples);
    else
      $display("FOUR_STATE FAIL %0d samples with an unknown control output, %0d in the reset", errors, reset_errors);
    $finish;
  end

endmodule
