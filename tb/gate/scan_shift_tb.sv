// Gate-level scan shift check
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_HALF = 5.0;
  localparam real CYCLE = 20.0;
  localparam real STAGGER = 5.0;
  localparam real TOLERANCE = 1.0;
  localparam int MAX_CYCLES = 8192;

  // Chain lengths, and the clock pin of every chain flop with its edge monitors, generated per netlist
  `include "scan_probes.svh"

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         ch_ready;
  wire  [63:0] pl_data;
  wire         pl_valid;
  wire         pl_last;
  wire  [31:0] st_word;
  wire         st_valid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         mbist_done;
  wire         mbist_fail;

  chimaera_ecc dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .ch_data    (64'd0),
    .ch_valid   (1'b0),
    .ch_last    (1'b0),
    .ch_ready   (ch_ready),
    .pl_data    (pl_data),
    .pl_valid   (pl_valid),
    .pl_last    (pl_last),
    .pl_ready   (1'b1),
    .st_word    (st_word),
    .st_valid   (st_valid),
    .st_ready   (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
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

  // Phases: 0 start-up, 1 scan_en rising, 2 shift, 3 scan_en falling and after
  int  phase = 0;
  real shift_start = 0.0;
  int  shift_cycles = 0;
  int  errors = 0;

  int  chain_length [16];
  int  flop_group [FLOPS];
  int  rise_count [FLOPS];
  int  last_cycle [FLOPS];
  int  stray_rises [4];
  real offset_min [4];
  real offset_max [4];
  int  high_clocks = 0;
  int  low_clocks = 0;

  // Count an error and print the first 20
  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.2f ns %s", $realtime, message);
  endtask

  // Name a chain flop by its chain and position from scan_in
  function automatic string flop_place(input int flop);
    int chain = 0;
    while (chain < 15 && flop >= chain_length[chain]) begin
      flop -= chain_length[chain];
      chain++;
    end
    return $sformatf("chain %0d flop %0d", chain, flop);
  endfunction

  // Time every rising edge at a chain flop against its group's shift phase. Format a message only for
  // the errors that are printed, because a broken clock gives millions of them.
  task automatic flop_rise(input int flop);
    real elapsed;
    real offset;
    int  cycle;
    int  group;
    group = flop_group[flop];
    if (phase != 2) begin
      stray_rises[phase]++;
      if (phase == 0) return;
      errors++;
      if (errors <= 20) $display("ERROR %0.2f ns rising clock edge at %s in phase %0d", $realtime, flop_place(flop), phase);
      return;
    end
    elapsed = $realtime - shift_start;
    cycle = $rtoi(elapsed / CYCLE);
    offset = elapsed - cycle * CYCLE;
    if (elapsed < 0.0 || cycle >= shift_cycles || cycle == last_cycle[flop]
        || offset < group * STAGGER - TOLERANCE || offset > group * STAGGER + TOLERANCE) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0.2f ns %s (group %0d) rose %0.2f ns into shift cycle %0d, after an edge in cycle %0d",
                 $realtime, flop_place(flop), group, offset, cycle, last_cycle[flop]);
    end
    last_cycle[flop] = cycle;
    rise_count[flop]++;
    if (offset < offset_min[group]) offset_min[group] = offset;
    if (offset > offset_max[group]) offset_max[group] = offset;
  endtask

  // Pseudo-random scan data, one bit a chain and cycle
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  logic [15:0] applied [0:MAX_CYCLES];
  logic [15:0] strobed [0:MAX_CYCLES];

  // Count mismatches of chain K when its length is taken as length
  function automatic int mismatches(input int chain, input int length);
    int count = 0;
    for (int cycle = length; cycle <= shift_cycles; cycle++)
      if (strobed[cycle][chain] !== applied[cycle - length][chain]) count++;
    return count;
  endfunction

  initial begin
    int first_seed;
    int second_seed;
    int longest;
    int first;
    int best;
    int best_count;
    int trial;
    int count;
    int lowest;
    int highest;
    int flops_in_group;
    string lengths;

    first_seed = 1;
    second_seed = 2;
    void'($value$plusargs("seed1=%d", first_seed));
    void'($value$plusargs("seed2=%d", second_seed));

    // Set each flop's group from the chain lengths
    first = 0;
    longest = 0;
    for (int chain = 0; chain < 16; chain++) begin
      chain_length[chain] = CHAIN_LENGTHS[32 * chain +: 32];
      for (int flop = first; flop < first + chain_length[chain]; flop++) begin
        flop_group[flop] = chain / 4;
        rise_count[flop] = 0;
        last_cycle[flop] = -1;
      end
      first += chain_length[chain];
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    for (int group = 0; group < 4; group++) begin
      offset_min[group] = 1.0e9;
      offset_max[group] = -1.0e9;
      stray_rises[group] = 0;
    end
    shift_cycles = 4 * longest;
    if (shift_cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL %0d shift cycles exceed the bench's %0d", shift_cycles, MAX_CYCLES);
      $finish;
    end
    lengths = "";
    for (int chain = 0; chain < 16; chain++) lengths = {lengths, $sformatf(" %0d", chain_length[chain])};
    $display("scan_shift: %0d chain flops, chain lengths%s", FLOPS, lengths);

    // Raise scan_en with every clock stopped low
    #1 phase = 1;
    #9;
    if (flop_clk !== '0) report("a chain flop clock is not low before scan_en rises");
    scan_en = 1'b1;
    $display("scan_shift: scan_en raised at %0.1f ns with core_clk, reg_clk and scan_clk low", $realtime);
    #10;
    if (flop_clk !== '0 || shift_clk !== 4'b0) report("a clock is not low after scan_en rose");

    // Shift two full lengths with each seed, strobing before each cycle's first edge
    $display("scan_shift: shifting %0d cycles of %0.0f ns, seeds %0d and %0d", shift_cycles, CYCLE, first_seed, second_seed);
    #7;
    phase = 2;
    shift_start = $realtime + 3.0;
    random_state = first_seed;
    for (int cycle = 0; cycle <= shift_cycles; cycle++) begin
      strobed[cycle] = scan_out;
      if (cycle == shift_cycles) break;
      if (cycle % 200 == 0) $display("scan_shift: shift cycle %0d of %0d", cycle, shift_cycles);
      if (cycle == shift_cycles / 2) random_state = second_seed;
      random_state = next_random(random_state);
      applied[cycle] = random_state[15:0];
      scan_in = applied[cycle];
      #3 scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
      #2;
    end

    // Lower scan_en with every clock stopped, scan_clk low
    #5 phase = 3;
    #5;
    for (int flop = 0; flop < FLOPS; flop++) if (flop_clk[flop] === 1'b1) high_clocks++;
    scan_en = 1'b0;
    $display("scan_shift: scan_en lowered at %0.1f ns with every clock stopped", $realtime);
    #10;
    if (shift_clk !== 4'b0) report($sformatf("shift clocks %b after scan_en fell, expected all low", shift_clk));
    for (int flop = 0; flop < FLOPS; flop++) if (flop_clk[flop] === 1'b0) low_clocks++;
    if (low_clocks != FLOPS) report("a chain flop clock is not low after scan_en fell");

    // Report the clock edges of each group
    first = 0;
    for (int group = 0; group < 4; group++) begin
      lowest = 1 << 30;
      highest = 0;
      flops_in_group = 0;
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        for (int flop = first; flop < first + chain_length[chain]; flop++) begin
          if (rise_count[flop] < lowest) lowest = rise_count[flop];
          if (rise_count[flop] > highest) highest = rise_count[flop];
          if (rise_count[flop] != shift_cycles)
            report($sformatf("%s saw %0d rising edges in %0d shift cycles", flop_place(flop), rise_count[flop],
                             shift_cycles));
        end
        first += chain_length[chain];
        flops_in_group += chain_length[chain];
      end
      if (highest == 0)
        $display("scan_shift: group %0d, %0d flops, no rising edge in %0d cycles", group, flops_in_group, shift_cycles);
      else
        $display("scan_shift: group %0d, %0d flops, %0d to %0d rising edges each in %0d cycles, at %0.2f to %0.2f ns into the cycle",
                 group, flops_in_group, lowest, highest, shift_cycles, offset_min[group], offset_max[group]);
    end
    $display("scan_shift: rising clock edges at chain flops while scan_en rose: %0d, while it fell: %0d",
             stray_rises[1], stray_rises[3]);
    $display("scan_shift: chain flop clocks high when scan_en fell: %0d, low 10 ns after it fell: %0d of %0d",
             high_clocks, low_clocks, FLOPS);

    // Compare each scan_out with its scan_in one chain length earlier
    for (int chain = 0; chain < 16; chain++) begin
      count = mismatches(chain, chain_length[chain]);
      $display("scan_shift: chain %2d group %0d length %0d: %0d bits compared, %0d mismatches", chain, chain / 4,
               chain_length[chain], shift_cycles + 1 - chain_length[chain], count);
      if (count != 0) begin
        best = 0;
        best_count = 1 << 30;
        for (int length = 1; length < shift_cycles / 2; length++) begin
          trial = mismatches(chain, length);
          if (trial < best_count) begin
            best = length;
            best_count = trial;
          end
        end
        report($sformatf("chain %0d does not flush at length %0d; the closest length is %0d with %0d mismatches",
                         chain, chain_length[chain], best, best_count));
      end
    end

    $display("scan_shift: end of simulation at %0.1f ns", $realtime);
    if (errors == 0)
      $display("SCAN_SHIFT PASS 16 chains flushed in %0d cycles, %0d flops clocked once a cycle", shift_cycles, FLOPS);
    else
      $display("SCAN_SHIFT FAIL %0d errors", errors);
    $finish;
  end

endmodule
