// Register port unit testbench
`timescale 1ns/1ps

module reg_port_tb;

  localparam real CORE_HALF = 3.5;
  localparam real REG_HALF = 10.0;
  localparam int  SWEEP_STEPS = 67;
  localparam real SWEEP_STEP = 3.0;

  // Minimum reset pulse, changed with +reset_ns=N to show that shorter pulses fail
  real reset_length = 100.0;
  int  reset_ns;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n_pin = 1'b1;
  logic reg_rst_n_pin = 1'b1;

  always #(CORE_HALF) core_clk = ~core_clk;

  // Let reg_clk drift against core_clk so that every phase relation occurs
  real reg_offset;
  real jitter;
  int  jitter_ps;

  initial begin
    reg_offset = $urandom_range(0, 19000) / 1000.0;
    #(reg_offset);
    forever begin
      jitter_ps = $urandom_range(0, 400);
      jitter = (jitter_ps - 200) / 1000.0;
      #(REG_HALF + jitter);
      reg_clk = ~reg_clk;
    end
  end

  // Reset synchronizers and the two halves of the port
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        request_toggle;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic [2:0]  flip_threshold;
  logic [5:0]  iteration_limit;
  logic        status_sent;
  logic        status_success;
  logic        bist_request;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_failed;
  logic [13:0] bist_fail;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (reg_rst_n)
  );

  reg_if u_if (
    .clk               (reg_clk),
    .rst_n             (reg_rst_n),
    .core_domain_rst_n (core_rst_n),
    .core_reset_n      (core_rst_n_pin),
    .test_mode         (1'b0),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_toggle    (request_toggle),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .ack_toggle        (ack_toggle),
    .ack_rdata         (ack_rdata)
  );

  reg_file #(.LANES(128)) u_file (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .reg_domain_rst_n (reg_rst_n),
    .request_toggle   (request_toggle),
    .request_we       (request_we),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .ack_toggle       (ack_toggle),
    .ack_rdata        (ack_rdata),
    .flip_threshold   (flip_threshold),
    .iteration_limit  (iteration_limit),
    .status_sent      (status_sent),
    .status_success   (status_success),
    .bist_request     (bist_request),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_failed      (bist_failed),
    .bist_fail        (bist_fail)
  );

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Host requests, one record per request
  localparam int MAX_REQUESTS = 8192;

  logic        request_we_log [MAX_REQUESTS];
  logic [7:0]  request_addr_log [MAX_REQUESTS];
  logic [31:0] request_wdata_log [MAX_REQUESTS];
  int          performed_epoch [MAX_REQUESTS];
  int          performed_count [MAX_REQUESTS];
  logic [31:0] performed_rdata [MAX_REQUESTS];
  bit          acked [MAX_REQUESTS];

  int request_id = 0;
  int epoch = 0;
  int reg_epoch = 0;
  int acks = 0;
  int performed = 0;
  int reissued = 0;

  function automatic logic [7:0] pick_address();
    int choice;
    choice = $urandom_range(0, 11);
    if (choice < 8) begin
      return 8'(choice * 4);
    end else if (choice == 8) begin
      return 8'h20;
    end else if (choice == 9) begin
      return 8'hFC;
    end else if (choice == 10) begin
      return 8'h05;
    end
    return 8'h0C;
  endfunction

  // Host: four-phase requests with junk on the bus while req is low
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_HOLD,
    HOST_RELEASE
  } host_state_t;

  host_state_t host_state = HOST_IDLE;
  int          host_gap = 0;
  int          host_wait = 0;
  bit          host_enable = 1'b1;
  bit          host_holds = 1'b0;
  int          hold_cycles = 0;
  bit          ack_fell = 1'b0;

  // Directed request, issued by the host in place of a random one
  bit          next_pending = 1'b0;
  logic        next_we;
  logic [7:0]  next_addr;
  logic [31:0] next_wdata;
  logic [31:0] ack_data;

  // Directed drop: the host drops its request at the next reg_clk edge without an acknowledge.
  // With host_quick it raises next_pending at the edge after, as soon as it samples reg_ack low.
  bit          host_drop = 1'b0;
  bit          host_quick = 1'b0;

  // A host reset with the port drops its request, unless it holds it through the reset
  always @(negedge reg_rst_n_pin) begin
    if (!host_holds) begin
      host_state <= HOST_IDLE;
      reg_req <= 1'b0;
      reg_we <= 1'b0;
      reg_addr <= 8'h00;
      reg_wdata <= 32'h0;
      host_gap = 0;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n_pin || host_holds) begin
      case (host_state)
        HOST_IDLE: begin
          if ((host_enable || next_pending) && host_gap == 0 && !(host_quick && reg_ack)) begin
            request_id = request_id + 1;
            if (next_pending) begin
              request_we_log[request_id] = next_we;
              request_addr_log[request_id] = next_addr;
              request_wdata_log[request_id] = next_wdata;
              next_pending = 1'b0;
            end else begin
              request_we_log[request_id] = $urandom_range(0, 1) == 1;
              request_addr_log[request_id] = pick_address();
              request_wdata_log[request_id] = $urandom;
            end
            performed_count[request_id] = 0;
            performed_epoch[request_id] = -1;
            acked[request_id] = 1'b0;
            reg_req <= 1'b1;
            reg_we <= request_we_log[request_id];
            reg_addr <= request_addr_log[request_id];
            reg_wdata <= request_wdata_log[request_id];
            host_wait = 0;
            host_state <= HOST_REQUEST;
          end else begin
            if (host_gap > 0) begin
              host_gap = host_gap - 1;
            end
            reg_we <= 1'($urandom);
            reg_addr <= 8'($urandom);
            reg_wdata <= $urandom;
          end
          if (reg_ack) begin
            error("reg_ack high with no request");
          end
        end
        HOST_REQUEST: begin
          host_wait = host_wait + 1;
          if (reg_ack) begin
            acks++;
            if (acked[request_id]) begin
              error($sformatf("second acknowledge of request %0d", request_id));
            end
            if (performed_count[request_id] == 0) begin
              error($sformatf("acknowledge of request %0d, never performed", request_id));
            end else if (reg_rdata !== performed_rdata[request_id]) begin
              error($sformatf("request %0d read %h, expected %h", request_id, reg_rdata, performed_rdata[request_id]));
            end
            acked[request_id] = 1'b1;
            ack_data = reg_rdata;
            host_drop = 1'b0;
            // Keep the request a few cycles after the acknowledge now and then
            hold_cycles = $urandom_range(0, 2) == 0 ? $urandom_range(1, 4) : 0;
            ack_fell = 1'b0;
            if (hold_cycles == 0) begin
              reg_req <= 1'b0;
              host_state <= HOST_RELEASE;
            end else begin
              host_state <= HOST_HOLD;
            end
          end else if (host_drop) begin
            host_drop = 1'b0;
            reg_req <= 1'b0;
            reg_we <= 1'($urandom);
            reg_addr <= 8'($urandom);
            reg_wdata <= $urandom;
            host_gap = 0;
            host_state <= host_quick ? HOST_IDLE : HOST_RELEASE;
          end else if (host_wait > 400) begin
            error($sformatf("request %0d never acknowledged", request_id));
            host_wait = 0;
          end
        end
        HOST_HOLD: begin
          if (!reg_ack) begin
            ack_fell = 1'b1;
          end else if (ack_fell) begin
            error($sformatf("acknowledge of request %0d rose twice", request_id));
          end
          hold_cycles = hold_cycles - 1;
          if (hold_cycles <= 0) begin
            reg_req <= 1'b0;
            host_state <= HOST_RELEASE;
          end
        end
        default: begin
          reg_we <= 1'($urandom);
          reg_addr <= 8'($urandom);
          reg_wdata <= $urandom;
          if (!reg_ack) begin
            host_state <= HOST_IDLE;
            host_gap = $urandom_range(0, 3);
          end
        end
      endcase
    end
  end

  // Register model, updated where the core performs an access
  logic [2:0]  model_threshold;
  logic [5:0]  model_limit;
  logic [31:0] model_codewords;
  logic [31:0] model_failures;
  int          bist_pulses_expected = 0;
  int          bist_pulses = 0;
  int          pulse_epoch = -1;
  bit          pulse_due = 1'b0;

  task automatic reset_model();
    epoch = epoch + 1;
    model_threshold = 3'd2;
    model_limit = 6'd16;
    model_codewords = 32'd0;
    model_failures = 32'd0;
    // A reset in the cycle after a CONTROL write removes its pulse
    if (pulse_due) begin
      bist_pulses_expected--;
    end
    pulse_due = 1'b0;
  endtask

  initial begin
    reset_model();
  end

  always @(negedge core_rst_n_pin) begin
    reset_model();
  end

  // A request held through a port reset may be performed again after it. Count at
  // the release, because the core may still perform a request just after the assertion.
  always @(posedge reg_rst_n_pin) begin
    reg_epoch = reg_epoch + 1;
  end

  function automatic logic [31:0] model_read(input logic [7:0] address);
    case (address)
      8'h00: return {16'd0, 8'd72, 8'd128};
      8'h04: return {29'd0, model_threshold};
      8'h08: return {26'd0, model_limit};
      8'h10: return {29'd0, bist_failed, bist_done, bist_busy};
      8'h14: return {18'd0, bist_fail};
      8'h18: return model_codewords;
      8'h1C: return model_failures;
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (flip_threshold !== model_threshold || iteration_limit !== model_limit) begin
        error("configuration outputs differ from the model");
      end
      if (pulse_due && !bist_request) begin
        error("missing bist_request pulse");
      end
      if (!pulse_due && bist_request) begin
        error("bist_request pulse without a CONTROL write");
      end
      if (bist_request) begin
        bist_pulses++;
      end
      pulse_due = 1'b0;
      if (u_file.access) begin
        performed++;
        if (request_id == 0) begin
          error("access performed before any request");
        end else if (request_we !== request_we_log[request_id] || request_addr !== request_addr_log[request_id]
                     || (request_we && request_wdata !== request_wdata_log[request_id])) begin
          error($sformatf("access %0d %h %h differs from request %0d", request_we, request_addr, request_wdata, request_id));
        end else if (acked[request_id]) begin
          error($sformatf("request %0d performed after its acknowledge", request_id));
        end else if (performed_epoch[request_id] == epoch * 65536 + reg_epoch) begin
          error($sformatf("request %0d performed twice", request_id));
        end else begin
          if (performed_count[request_id] > 0) begin
            reissued++;
          end
          performed_count[request_id] = performed_count[request_id] + 1;
          performed_epoch[request_id] = epoch * 65536 + reg_epoch;
          performed_rdata[request_id] = request_we ? 32'd0 : model_read(request_addr);
          if (request_we && request_addr == 8'h04) begin
            model_threshold = request_wdata[2:0];
          end
          if (request_we && request_addr == 8'h08) begin
            model_limit = request_wdata[5:0];
          end
          if (request_we && request_addr == 8'h0C && request_wdata[0]) begin
            pulse_due = 1'b1;
            bist_pulses_expected++;
          end

          // A write of any value clears a counter before this cycle's status word is counted
          if (request_we && request_addr == 8'h18) begin
            model_codewords = 32'd0;
          end
          if (request_we && request_addr == 8'h1C) begin
            model_failures = 32'd0;
          end
        end
      end
      if (status_sent) begin
        model_codewords = model_codewords + 1;
        if (!status_success) begin
          model_failures = model_failures + 1;
        end
      end
    end
  end

  // Datapath and BIST status stimulus
  bit directed = 1'b0;

  always @(posedge core_clk) begin
    if (!directed) begin
      status_sent <= core_rst_n && ($urandom_range(0, 3) == 0);
      status_success <= $urandom_range(0, 2) != 0;
    end
    if ($urandom_range(0, 99) == 0) begin
      bist_busy <= 1'($urandom);
      bist_done <= 1'($urandom);
      bist_failed <= 1'($urandom);
      bist_fail <= 14'($urandom);
    end
  end

  // Status words of the directed case: a counted burst, a stream, or words from the cycle of a write.
  // The access strobe marks the cycle in which a read is sampled, which the read checks confirm, and
  // the interface specification performs a write in that same cycle.
  bit   stream = 1'b0;
  bit   words_at_write = 1'b0;
  int   words_after_write = 0;
  int   words_left = 0;
  logic word_success = 1'b1;

  always @(negedge core_clk) begin
    if (directed) begin
      if (words_at_write && u_file.access && request_we) begin
        words_at_write = 1'b0;
        stream = 1'b0;
        words_left = words_after_write + 1;
      end
      status_sent <= stream || words_left > 0;
      status_success <= word_success;
      if (words_left > 0) begin
        words_left--;
      end
    end
  end

  // Acknowledge low once the core reset has crossed: two synchronizer edges, one more
  // for a late resolution, and the clearing edge
  int  core_reset_edges = 0;
  int  reg_edges = 0;
  real reg_reset_time = 0.0;

  // Skip a reset that lands on the clock edge itself
  always @(negedge reg_rst_n_pin) begin
    reg_reset_time = $realtime;
  end

  // Skip the first edge, where flops that started without an async reset edge get cleared
  always @(posedge reg_clk) begin
    reg_edges++;
    if (!core_rst_n_pin) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 5 && reg_ack) begin
      error("reg_ack high during a core reset");
    end
    if (reg_edges > 1 && !reg_rst_n_pin && reg_reset_time < $realtime && reg_ack) begin
      error("reg_ack high during a reg reset");
    end
  end

  // Reset stimulus
  int held_resets = 0;

  task automatic wait_acks(input int count);
    int target;
    int guard;
    target = acks + count;
    guard = 0;
    while (acks < target && guard < 4000) begin
      @(posedge reg_clk);
      guard++;
    end
    if (acks < target) begin
      error("no progress after reset");
    end
  endtask

  task automatic pulse_reset(input int domain, input real length);
    host_holds = $urandom_range(0, 1) == 1;
    if (domain != 1) begin
      core_rst_n_pin = 1'b0;
    end
    if (domain != 0) begin
      reg_rst_n_pin = 1'b0;
    end
    #(length);
    core_rst_n_pin = 1'b1;
    reg_rst_n_pin = 1'b1;
    // Start the next access in the first reg_clk cycle after the reset
    host_gap = 0;
    held_resets += int'(host_holds);
    host_holds = 1'b0;
  endtask

  // Directed accesses through the host
  int directed_writes = 0;
  int counter_reads = 0;
  int clear_errors = 0;

  // Print every error of the directed case, because the random phase may have used up the error lines
  task automatic clear_error(input string message);
    errors++;
    clear_errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic host_access(input logic we, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] rdata);
    int id;
    int guard;
    id = request_id + 1;
    next_we = we;
    next_addr = address;
    next_wdata = data;
    next_pending = 1'b1;
    guard = 0;
    while ((request_id < id || !acked[id]) && guard < 400) begin
      @(posedge reg_clk);
      guard++;
    end
    if (request_id < id || !acked[id]) begin
      clear_error($sformatf("directed access to %h never acknowledged", address));
      next_pending = 1'b0;
    end
    rdata = ack_data;
  endtask

  task automatic wait_words();
    int guard;
    guard = 0;
    while ((words_left > 0 || status_sent) && guard < 100) begin
      @(posedge core_clk);
      guard++;
    end
    @(posedge core_clk);
  endtask

  task automatic send_words(input int count, input logic success);
    word_success = success;
    words_left = count;
    wait_words();
  endtask

  task automatic expect_counter(input logic [7:0] address, input logic [31:0] expected, input string step);
    logic [31:0] value;
    host_access(1'b0, address, 32'd0, value);
    counter_reads++;
    if (value !== expected) begin
      clear_error($sformatf("%s: counter %h reads %0d, expected %0d", step, address, value, expected));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    host_access(1'b1, address, data, value);
    directed_writes++;
  endtask

  // Write a counter with status words from the write cycle on, and a stream before it when asked
  task automatic clear_with_words(input logic [7:0] address, input logic success, input int after, input bit streaming);
    word_success = success;
    words_after_write = after;
    words_at_write = 1'b1;
    stream = streaming;
    write_register(address, $urandom);
    if (words_at_write) begin
      clear_error($sformatf("write to %h never performed", address));
      words_at_write = 1'b0;
      stream = 1'b0;
    end
    wait_words();
  endtask

  task automatic counter_clears();
    logic [31:0] codewords;
    logic [31:0] failures;
    int guard;

    // Stop the random host and status words
    host_enable = 1'b0;
    guard = 0;
    while ((host_state != HOST_IDLE || reg_ack) && guard < 400) begin
      @(posedge reg_clk);
      guard++;
    end
    directed = 1'b1;
    wait_words();

    // Clear each counter at the count left by the random traffic
    host_access(1'b0, 8'h18, 32'd0, codewords);
    host_access(1'b0, 8'h1C, 32'd0, failures);
    if (codewords == 0 || failures == 0) begin
      clear_error("counters at zero before the clears");
    end
    write_register(8'h18, 32'hFFFF_FFFF);
    expect_counter(8'h18, 0, "CODEWORDS write");
    expect_counter(8'h1C, failures, "CODEWORDS write");
    send_words(5, 1'b0);
    write_register(8'h1C, 32'd0);
    expect_counter(8'h18, 5, "FAILURES write");
    expect_counter(8'h1C, 0, "FAILURES write");

    // Writes next to the counters change neither
    send_words(3, 1'b0);
    write_register(8'h19, 32'hFFFF_FFFF);
    write_register(8'h1D, 32'hFFFF_FFFF);
    write_register(8'h20, 32'hFFFF_FFFF);
    expect_counter(8'h18, 8, "unused addresses");
    expect_counter(8'h1C, 3, "unused addresses");

    // A word sent in the cycle of the write is counted after the clear
    clear_with_words(8'h18, 1'b0, 0, 1'b0);
    expect_counter(8'h18, 1, "CODEWORDS write with a failed word");
    expect_counter(8'h1C, 4, "CODEWORDS write with a failed word");
    send_words(2, 1'b1);
    clear_with_words(8'h1C, 1'b0, 0, 1'b0);
    expect_counter(8'h18, 4, "FAILURES write with a failed word");
    expect_counter(8'h1C, 1, "FAILURES write with a failed word");
    clear_with_words(8'h1C, 1'b1, 0, 1'b0);
    expect_counter(8'h18, 5, "FAILURES write with a good word");
    expect_counter(8'h1C, 0, "FAILURES write with a good word");
    send_words(2, 1'b0);
    clear_with_words(8'h18, 1'b1, 0, 1'b0);
    expect_counter(8'h18, 1, "CODEWORDS write with a good word");
    expect_counter(8'h1C, 2, "CODEWORDS write with a good word");

    // A word in every cycle through the write and three cycles after it
    clear_with_words(8'h18, 1'b1, 3, 1'b1);
    expect_counter(8'h18, 4, "CODEWORDS write in a stream");
    expect_counter(8'h1C, 2, "CODEWORDS write in a stream");
    clear_with_words(8'h1C, 1'b0, 3, 1'b1);
    expect_counter(8'h1C, 4, "FAILURES write in a stream");

    $display("reg_port_tb: counter clears, %0d writes performed, %0d reads checked, %0d errors",
             directed_writes, counter_reads, clear_errors);
  endtask

  int start_id;
  int resets = 0;

  // Core reset while an acknowledge is on its way. reg_ack must stay low from the fall of core_rst_n
  // until the release has been synchronized, and must never rise while reg_req is low. An access
  // whose reg_req falls in the reset is performed once or not at all and never acknowledged, and a
  // request held or raised in the reset is performed after it and acknowledged with its own data.
  // The fall of core_rst_n is swept in small steps after the rise of reg_req, over the window in
  // which the core performs the access and its acknowledge crosses back (reg_ack rises about 120 ns after
  // reg_req), so that it meets every phase of reg_clk and, with the drift, of core_clk.
  localparam int  ACK_RESET_STEPS = 55;
  localparam real ACK_RESET_FIRST = 36.0;
  localparam real ACK_RESET_STEP = 1.5;

  bit    ack_watch = 1'b0;
  real   core_fall_time = -1.0;
  real   ack_rise_time = 0.0;
  logic  req_at_edge = 1'b0;
  bit    rose_in_reset;
  bit    rose_req_low;
  bit    high_in_reset;
  string ack_step = "";
  int    ack_pass_errors = 0;
  int    ack_reset_errors = 0;
  int    ack_reset_steps = 0;
  int    ack_reset_performed = 0;

  // Print the first errors of each pass, because the random phase may have used up the error lines
  task automatic ack_reset_error(input string message);
    errors++;
    ack_pass_errors++;
    ack_reset_errors++;
    if (ack_pass_errors <= 5) begin
      $display("ERROR %0t: %s: %s", $time, ack_step, message);
    end
  endtask

  always @(negedge core_rst_n_pin) begin
    core_fall_time = $realtime;
  end

  // At every reg_clk edge: reg_ack as the host samples it. A reset that falls on the edge itself is skipped.
  always @(posedge reg_clk) begin
    if (ack_watch && reg_ack && !core_rst_n_pin && core_fall_time < $realtime && !high_in_reset) begin
      high_in_reset = 1'b1;
      ack_reset_error($sformatf("reg_ack high at a reg_clk edge %0.3f ns into the core reset", $realtime - core_fall_time));
    end
    req_at_edge = reg_req;
  end

  // At every rise of reg_ack, once it has settled (a rise cleared in the same instant is no rise):
  // core_rst_n must be high, and reg_req high both before and after the edge
  always @(posedge reg_ack) begin
    if (ack_watch) begin
      ack_rise_time = $realtime;
      #0.001;
      if (reg_ack) begin
        if (!core_rst_n_pin && core_fall_time < ack_rise_time && !rose_in_reset) begin
          rose_in_reset = 1'b1;
          ack_reset_error($sformatf("reg_ack rose %0.3f ns into the core reset", ack_rise_time - core_fall_time));
        end
        if ((!req_at_edge || !reg_req) && !rose_req_low) begin
          rose_req_low = 1'b1;
          ack_reset_error($sformatf("reg_ack rose with reg_req low (reg_req %b before the edge, %b after)", req_at_edge, reg_req));
        end
      end
    end
  end

  // Where the acknowledge stood when core_rst_n fell
  int ack_stage_count [5];

  function automatic string ack_reset_pass(input int behaviour);
    case (behaviour)
      0: return "a (reg_req dropped)";
      1: return "b (reg_req held)";
      2: return "c (dropped, ITER_LIMIT read raised in the reset)";
      default: return "c (dropped, ITER_LIMIT write raised in the reset)";
    endcase
  endfunction

  // One step: the write FLIP_THRESHOLD = 5, with core_rst_n falling offset ns after its reg_req rose
  task automatic ack_reset_step(input int behaviour, input real offset);
    int          id;
    int          guard;
    logic [31:0] value;
    logic [31:0] expected;
    string       kind;

    kind = "read";
    if (behaviour == 3) begin
      kind = "write";
    end
    ack_step = $sformatf("pass %s, core reset %0.1f ns after reg_req", ack_reset_pass(behaviour), offset);
    rose_in_reset = 1'b0;
    rose_req_low = 1'b0;
    high_in_reset = 1'b0;

    // Start from an idle host
    guard = 0;
    while ((host_state != HOST_IDLE || reg_ack || next_pending) && guard < 400) begin
      @(posedge reg_clk);
      guard++;
    end
    if (guard >= 400) begin
      ack_reset_error("host not idle");
      return;
    end

    // ITER_LIMIT away from its reset value, so that only a read performed after the reset returns 16
    if (behaviour == 2) begin
      write_register(8'h08, 32'd37);
    end

    // Raise the write and let core_rst_n fall offset ns later
    id = request_id + 1;
    next_we = 1'b1;
    next_addr = 8'h04;
    next_wdata = 32'd5;
    next_pending = 1'b1;
    while (request_id < id) begin
      @(request_id);
    end
    #(offset);
    if (acked[id]) begin
      ack_stage_count[4]++;
    end else if (u_if.done) begin
      ack_stage_count[3]++;
    end else if (u_if.pending && u_if.ack_sync == u_if.request_toggle) begin
      ack_stage_count[2]++;
    end else if (performed_count[id] > 0) begin
      ack_stage_count[1]++;
    end else begin
      ack_stage_count[0]++;
    end
    if (performed_count[id] > 0) begin
      ack_reset_performed++;
    end
    ack_reset_steps++;
    if (behaviour != 1) begin
      host_drop = 1'b1;
    end
    if (behaviour >= 2) begin
      next_we = behaviour == 3;
      next_addr = 8'h08;
      next_wdata = behaviour == 3 ? 32'd42 : $urandom;
      host_quick = 1'b1;
      next_pending = 1'b1;
    end
    pulse_reset(0, reset_length);
    resets++;

    if (behaviour == 1) begin
      // Held: acknowledged after the reset, performed after it, and in effect once
      guard = 0;
      while (!acked[id] && guard < 100) begin
        @(posedge reg_clk);
        guard++;
      end
      if (!acked[id]) begin
        ack_reset_error("held write never acknowledged after the reset");
      end else begin
        if (performed_epoch[id] / 65536 != epoch) begin
          ack_reset_error("held write acknowledged, not performed after the reset");
        end
        if (ack_data !== 32'd0) begin
          ack_reset_error($sformatf("held write acknowledged with data %h, expected 0", ack_data));
        end
      end
      host_access(1'b0, 8'h04, 32'd0, value);
      if (value !== 32'd5) begin
        ack_reset_error($sformatf("FLIP_THRESHOLD reads %0d after the held write, expected 5", value));
      end
    end else begin
      if (behaviour >= 2) begin
        // The next access, raised in the reset: performed after it and acknowledged with its own data
        // A reset shorter than the minimum may end before the edge after the drop
        if (request_id < id + 1 && reset_length >= 100.0) begin
          ack_reset_error("host raised no access in the reset");
        end
        guard = 0;
        while ((request_id < id + 1 || !acked[id + 1]) && guard < 100) begin
          @(posedge reg_clk);
          guard++;
        end
        host_quick = 1'b0;
        if (request_id < id + 1 || !acked[id + 1]) begin
          ack_reset_error("access raised in the reset never acknowledged");
          next_pending = 1'b0;
        end else begin
          if (performed_epoch[id + 1] / 65536 != epoch) begin
            ack_reset_error($sformatf("ITER_LIMIT %s acknowledged, not performed after the reset", kind));
          end
          if (ack_data !== (behaviour == 3 ? 32'd0 : 32'd16)) begin
            ack_reset_error($sformatf("ITER_LIMIT %s raised in the reset acknowledged with data %h, expected %0d",
                                      kind, ack_data, behaviour == 3 ? 0 : 16));
          end
        end
        if (behaviour == 3) begin
          host_access(1'b0, 8'h08, 32'd0, value);
          if (value !== 32'd42) begin
            ack_reset_error($sformatf("ITER_LIMIT reads %0d after the write raised in the reset, expected 42", value));
          end
        end
      end else begin
        // Read FLIP_THRESHOLD, which waits for the host and the reset's release
        host_access(1'b0, 8'h04, 32'd0, value);
        expected = performed_epoch[id] / 65536 == epoch ? 32'd5 : 32'd2;
        if (value !== expected) begin
          ack_reset_error($sformatf("FLIP_THRESHOLD reads %0d after the dropped write, expected %0d", value, expected));
        end
      end
      // The dropped write: never acknowledged, performed once or not at all
      if (acked[id]) begin
        ack_reset_error("dropped write acknowledged");
      end
      if (performed_count[id] > 1) begin
        ack_reset_error($sformatf("dropped write performed %0d times", performed_count[id]));
      end
    end
    host_drop = 1'b0;
    host_quick = 1'b0;
  endtask

  task automatic ack_reset_sweep();
    int guard;
    int pass_steps;

    // The random host is off since the counter clears
    host_enable = 1'b0;
    guard = 0;
    while ((host_state != HOST_IDLE || reg_ack) && guard < 400) begin
      @(posedge reg_clk);
      guard++;
    end
    ack_watch = 1'b1;
    for (int behaviour = 0; behaviour < 4; behaviour++) begin
      ack_pass_errors = 0;
      pass_steps = ack_reset_steps;
      for (int stage = 0; stage < 5; stage++) begin
        ack_stage_count[stage] = 0;
      end
      for (int step = 0; step < ACK_RESET_STEPS; step++) begin
        ack_reset_step(behaviour, ACK_RESET_FIRST + step * ACK_RESET_STEP);
      end
      $display("reg_port_tb: core reset before the acknowledge, pass %s: %0d steps, reg_ack due at the reset's first edge %0d, second edge %0d, access in flight %0d, not yet in the core %0d, already acknowledged %0d; %0d errors",
               ack_reset_pass(behaviour), ack_reset_steps - pass_steps, ack_stage_count[3], ack_stage_count[2],
               ack_stage_count[1], ack_stage_count[0], ack_stage_count[4], ack_pass_errors);
    end
    ack_watch = 1'b0;
    $display("reg_port_tb: core reset before the acknowledge, %0d steps, %0d with the write performed before the reset, %0d errors",
             ack_reset_steps, ack_reset_performed, ack_reset_errors);
  endtask

  initial begin
    if ($value$plusargs("reset_ns=%d", reset_ns)) begin
      reset_length = reset_ns;
    end
    $display("reg_port_tb: reg_clk offset %0.3f ns, reset length %0.1f ns", reg_offset, reset_length);
    status_sent = 1'b0;
    status_success = 1'b0;
    bist_busy = 1'b0;
    bist_done = 1'b0;
    bist_failed = 1'b0;
    bist_fail = '0;

    // Power up with both resets, released apart. Assert them with an edge, because
    // flops start from random values and react to the edge only.
    #(0.75);
    core_rst_n_pin = 1'b0;
    reg_rst_n_pin = 1'b0;
    #(200.0);
    reg_rst_n_pin = 1'b1;
    #(37.25);
    core_rst_n_pin = 1'b1;
    wait_acks(50);
    $display("reg_port_tb: power-up done, %0d accesses", acks);

    // Reset each domain alone, and both, at every point of a handshake
    for (int domain = 0; domain < 3; domain++) begin
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        start_id = request_id;
        wait (request_id != start_id);
        #(step * SWEEP_STEP + 0.25);
        pulse_reset(domain, reset_length);
        resets++;
        wait_acks(3);
      end
      $display("reg_port_tb: domain %0d sweep done, %0d accesses, %0d errors", domain, acks, errors);
    end

    // Both resets from a random start, apart and overlapping
    for (int trial = 0; trial < 60; trial++) begin
      #($urandom_range(0, 300000) / 1000.0);
      host_holds = $urandom_range(0, 1) == 1;
      if ($urandom_range(0, 1) == 1) begin
        core_rst_n_pin = 1'b0;
        #($urandom_range(0, 150000) / 1000.0);
        reg_rst_n_pin = 1'b0;
      end else begin
        reg_rst_n_pin = 1'b0;
        #($urandom_range(0, 150000) / 1000.0);
        core_rst_n_pin = 1'b0;
      end
      #(reset_length);
      host_holds = 1'b0;
      if ($urandom_range(0, 1) == 1) begin
        core_rst_n_pin = 1'b1;
        #($urandom_range(0, 50000) / 1000.0);
      end
      reg_rst_n_pin = 1'b1;
      core_rst_n_pin = 1'b1;
      host_gap = 0;
      resets++;
      wait_acks(3);
    end

    wait_acks(100);
    counter_clears();
    ack_reset_sweep();
    $display("reg_port_tb: %0d requests, %0d performed, %0d performed again after a reset, %0d acknowledged, %0d resets (%0d with the request held)",
             request_id, performed, reissued, acks, resets, held_resets);
    $display("reg_port_tb: %0d BIST request pulses, %0d expected", bist_pulses, bist_pulses_expected);
    if (bist_pulses != bist_pulses_expected) begin
      error("BIST request pulse count");
    end
    if (errors == 0) begin
      $display("reg_port_tb: PASS");
    end else begin
      $display("reg_port_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
