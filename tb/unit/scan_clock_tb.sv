// Scan clock unit testbench
`timescale 1ns/1ps

module scan_clock_tb;

  logic       core_clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] group_core_clk;
  logic       group_reg_clk;

  scan_clock u_scan_clock (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .group_core_clk (group_core_clk),
    .group_reg_clk  (group_reg_clk)
  );

  // Count rising edges and keep the time of the last one in each group
  int  group_edges [5];
  real group_time [5];
  int  core_edges = 0;
  int  reg_edges = 0;

  for (genvar group = 0; group < 4; group++) begin : gen_count
    always @(posedge group_core_clk[group]) begin
      group_edges[group]++;
      group_time[group] = $realtime;
    end
  end

  always @(posedge group_reg_clk) begin
    group_edges[4]++;
    group_time[4] = $realtime;
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic clear_counts();
    for (int group = 0; group < 5; group++) begin
      group_edges[group] = 0;
    end
    core_edges = 0;
    reg_edges = 0;
  endtask

  task automatic expect_edges(input int core_count, input int reg_count, input string phase);
    for (int group = 0; group < 4; group++) begin
      check(group_edges[group] == core_count,
            $sformatf("%s: group %0d saw %0d edges, expected %0d", phase, group, group_edges[group], core_count));
    end
    check(group_edges[4] == reg_count,
          $sformatf("%s: reg group saw %0d edges, expected %0d", phase, group_edges[4], reg_count));
  endtask

  // Functional clocks: core_clk 7 ns and reg_clk 20 ns, run together
  task automatic run_functional(input int core_cycles);
    fork
      repeat (core_cycles) begin
        #3.5 core_clk = 1'b1;
        #3.5 core_clk = 1'b0;
      end
      repeat (core_cycles * 7 / 20) begin
        #10 reg_clk = 1'b1;
        #10 reg_clk = 1'b0;
      end
    join
  endtask

  // Shift: each shift cycle is two scan_clk periods of 10 ns. A cycle is checked
  // 2.5 ns into the next one, after the last group edge has settled.
  int  previous [5];
  real start;

  task automatic check_shift_cycle(input int cycle);
    for (int group = 0; group < 5; group++) begin
      check(group_edges[group] == previous[group] + 1,
            $sformatf("shift cycle %0d: group %0d saw %0d edges", cycle, group, group_edges[group] - previous[group]));
    end
    for (int group = 1; group < 4; group++) begin
      check(group_time[group] - group_time[0] == 5.0 * group,
            $sformatf("shift cycle %0d: group %0d edge %0.2f ns after group 0", cycle, group, group_time[group] - group_time[0]));
    end
    check(group_time[4] == group_time[3], "reg group edge differs from group 3");
    check(group_time[0] == start + 2.5, "group 0 edge not at the first scan_clk edge");
  endtask

  task automatic run_shift(input int shift_cycles, input bit stop_high);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      #2.5;
      if (cycle > 0) begin
        check_shift_cycle(cycle - 1);
      end
      for (int group = 0; group < 5; group++) begin
        previous[group] = group_edges[group];
      end
      start = $realtime;
      #2.5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    #2.5;
    check_shift_cycle(shift_cycles - 1);
    // Stop after one more scan_clk rise if asked, so that shift clocks 0 and 1 rest
    // high. Group 0 takes that rise as the first edge of a new shift cycle.
    if (stop_high) begin
      #2.5 scan_clk = 1'b1;
      #5;
    end
  endtask

  task automatic change_scan_en(input bit value, input string phase);
    clear_counts();
    #7 scan_en = value;
    #7;
    expect_edges(0, 0, phase);
  endtask

  task automatic change_test_mode(input bit value, input string phase);
    clear_counts();
    #7 test_mode = value;
    #7;
    expect_edges(0, 0, phase);
  endtask

  initial begin
    // Functional mode follows core_clk and reg_clk
    $display("scan_clock_tb: functional mode");
    clear_counts();
    run_functional(40);
    expect_edges(40, 14, "functional");

    // scan_en and scan_clk leave the group clocks alone while test_mode is low
    $display("scan_clock_tb: functional mode with scan_en high");
    change_scan_en(1'b1, "scan_en rise in functional mode");
    clear_counts();
    fork
      run_functional(40);
      repeat (28) begin
        #5 scan_clk = 1'b1;
        #5 scan_clk = 1'b0;
      end
    join
    expect_edges(40, 14, "functional with scan_en high");
    change_scan_en(1'b0, "scan_en fall in functional mode");

    // Scan_clk alone gives nothing while scan_en is low
    change_test_mode(1'b1, "test_mode rise");
    clear_counts();
    repeat (8) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    expect_edges(0, 0, "scan_clk with scan_en low");

    // Functional clocks stop low, scan_clk stops at either level
    for (int pattern = 0; pattern < 4; pattern++) begin
      bit scan_high;
      scan_high = pattern[0];
      $display("scan_clock_tb: pattern %0d, scan_clk stopped %0d", pattern, scan_high);

      // Capture
      clear_counts();
      run_functional(6 + pattern);
      expect_edges(6 + pattern, (6 + pattern) * 7 / 20, "capture");

      // Break the tester rule with +core_stopped_high: the core gate then holds its
      // output high and the group clocks lose their shift edges
      if (pattern == 0 && $test$plusargs("core_stopped_high")) begin
        #3.5 core_clk = 1'b1;
        #1;
      end
      change_scan_en(1'b1, "scan_en rise");

      // Shift with the functional clocks stopped
      clear_counts();
      run_shift(10 + pattern, scan_high);
      check(group_edges[0] == 10 + pattern + int'(scan_high), "shift: group 0 edge count");
      for (int group = 1; group < 4; group++) begin
        check(group_edges[group] == 10 + pattern, $sformatf("shift: group %0d edge count", group));
      end
      check(group_edges[4] == 10 + pattern, "shift: reg group edge count");

      // Lower scan_en with scan_clk stopped, then return scan_clk low
      change_scan_en(1'b0, "scan_en fall");
      clear_counts();
      core_clk = 1'b0;
      #5 scan_clk = 1'b0;
      #5;
      expect_edges(0, 0, "scan_clk return low");
    end

    // A running core_clk must not reach the groups during shift
    $display("scan_clock_tb: core_clk running during shift");
    change_scan_en(1'b1, "scan_en rise");
    clear_counts();
    fork
      run_shift(6, 1'b0);
      repeat (17) begin
        #3.5 core_clk = 1'b1;
        #3.5 core_clk = 1'b0;
      end
    join
    expect_edges(6, 6, "shift with core_clk running");
    change_scan_en(1'b0, "scan_en fall");

    // Back to functional mode with the clocks stopped low
    change_test_mode(1'b0, "test_mode fall");
    clear_counts();
    run_functional(20);
    expect_edges(20, 7, "functional after test mode");

    if (errors == 0) begin
      $display("scan_clock_tb: PASS");
    end else begin
      $display("scan_clock_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
