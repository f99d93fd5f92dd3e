// Self-checking testbench of sssp_tile
//
// One run is chosen with +test=<name>. The bench plays the HBM controller and
// the chip's register ring, starts runs from the case files that
// model/gen_cases.py writes, and compares every register and distance it reads
// with the functional model's results. It watches term_busy, term_done and the
// memory and ring rules on every cycle.
module sssp_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [15:0] CTRL         = 16'h0000;
  localparam logic [15:0] STATUS       = 16'h0001;
  localparam logic [15:0] SOURCE       = 16'h0002;
  localparam logic [15:0] DELTA_LOG2   = 16'h0003;
  localparam logic [15:0] ROW_BASE     = 16'h0004;
  localparam logic [15:0] EDGE_BASE    = 16'h0005;
  localparam logic [15:0] BUCKET       = 16'h0006;
  localparam logic [15:0] ERROR        = 16'h0007;
  localparam logic [15:0] BIST_FAIL_LO = 16'h0008;
  localparam logic [15:0] BIST_FAIL_HI = 16'h0009;
  localparam logic [15:0] RELAX_TOTAL  = 16'h000A;
  localparam logic [15:0] RELAX_PEAK   = 16'h000B;
  localparam logic [15:0] RUN_CYCLES   = 16'h000C;
  localparam logic [15:0] XBAR_TOTAL   = 16'h000D;
  localparam logic [15:0] DISTANCE     = 16'h8000;

  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] OK = 2'd2;
  localparam logic [1:0] REFUSED = 2'd3;

  localparam int RING_TIMEOUT = 400;
  localparam int RESET_CYCLES = 256;
  localparam int BIST_CYCLES = 5144;
  localparam logic [31:0] RUN_MAGIC = 32'h5353_5350;
  localparam int RUN_WORDS = 32 + 2 * 4096;

  function automatic logic [15:0] slice_register(int slice_number, int offset);
    return 16'h1000 | 16'(slice_number << 8) | 16'(offset);
  endfunction

  // clocks
  real period_ns = 1.111;
  real clock_period_ns = 1.111;
  int  period_ps = 1111;
  bit  running = 1'b1;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [63:0] cycle = '0;

  // A test may change period_ps for a while, and the clock follows from its next cycle.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clock_period_ns = real'(period_ps) / 1000.0;
    while (running) begin
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // Ring clock at 10 ns, its edges off every core edge at the start.
  initial begin
    #3.7;
    while (running) begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tile
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         mem_req0_valid;
  logic         mem_req0_ready;
  logic [26:0]  mem_req0_addr;
  logic [2:0]   mem_req0_lane;
  logic         mem_req1_valid;
  logic         mem_req1_ready;
  logic [26:0]  mem_req1_addr;
  logic [2:0]   mem_req1_lane;
  logic [7:0]   mem_rsp_valid;
  logic [511:0] mem_rsp_data;
  logic         term_busy;
  logic         term_done;
  logic         term_error;
  logic         ring_in_valid;
  logic [3:0]   ring_in_hop;
  logic [1:0]   ring_in_cmd;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [3:0]   ring_out_hop;
  logic [1:0]   ring_out_cmd;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [135:0] scan_in = '0;
  logic [135:0] scan_out;

  sssp_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mem_req0_valid (mem_req0_valid),
    .mem_req0_ready (mem_req0_ready),
    .mem_req0_addr  (mem_req0_addr),
    .mem_req0_lane  (mem_req0_lane),
    .mem_req1_valid (mem_req1_valid),
    .mem_req1_ready (mem_req1_ready),
    .mem_req1_addr  (mem_req1_addr),
    .mem_req1_lane  (mem_req1_lane),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_data   (mem_rsp_data),
    .term_busy      (term_busy),
    .term_done      (term_done),
    .term_error     (term_error),
    .ring_in_valid  (ring_in_valid),
    .ring_in_hop    (ring_in_hop),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_hop   (ring_out_hop),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  sssp_tb_hbm hbm (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .mem_req0_valid (mem_req0_valid),
    .mem_req0_ready (mem_req0_ready),
    .mem_req0_addr  (mem_req0_addr),
    .mem_req0_lane  (mem_req0_lane),
    .mem_req1_valid (mem_req1_valid),
    .mem_req1_ready (mem_req1_ready),
    .mem_req1_addr  (mem_req1_addr),
    .mem_req1_lane  (mem_req1_lane),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_data   (mem_rsp_data)
  );

  sssp_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cycle          (cycle),
    .ring_in_valid  (ring_in_valid),
    .ring_in_hop    (ring_in_hop),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_hop   (ring_out_hop),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // bench state
  string       test_name = "";
  string       run_name = "none";
  string       cases_dir = "tests/cases";
  int          seed = 1;
  longint      watchdog_cycles = 3_000_000;
  logic [31:0] random_state = 32'h2545_F491;
  logic [31:0] run_words [RUN_WORDS];

  bit          run_done_state = 1'b0;
  bit          bist_done_state = 1'b0;
  bit          bist_pass_state = 1'b0;

  bit          start_expected = 1'b0;
  bit          busy_rise_seen = 1'b0;
  bit          done_rise_seen = 1'b0;
  int          busy_rises = 0;
  longint      busy_rise_cycle = 0;
  longint      done_rise_cycle = 0;
  longint      measured_run_cycles = 0;
  int          runs_checked = 0;

  // results of the last check, for the figures
  logic [31:0] last_total;
  logic [31:0] last_peak;
  logic [31:0] last_run_cycles;
  logic [31:0] last_xbar;

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (test %s, run %s, cycle %0d, time %0t)", reason, test_name, run_name,
             cycle, $time);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic int find(string text, string pattern);
    for (int index = 0; index + pattern.len() <= text.len(); index++) begin
      if (text.substr(index, index + pattern.len() - 1) == pattern) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] expected_status();
    return 32'h20 | (32'(bist_pass_state) << 4) | (32'(bist_done_state) << 3) | (32'(run_done_state) << 1);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // term_busy, term_done and the tile outputs, every core cycle
  int  low_edges = 0;
  int  high_edges = 0;
  logic previous_busy = 1'b0;
  logic previous_done = 1'b0;
  bit   reset_reached = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      low_edges = 0;
      high_edges++;
    end

    if (cycle > 64'(watchdog_cycles)) begin
      fail($sformatf("watchdog: test ran past %0d core cycles", watchdog_cycles));
    end

    if (high_edges > 4) begin
      if ($isunknown({term_busy, term_done, term_error, mem_req0_valid, mem_req1_valid})) begin
        fail("term or request valid outputs are unknown");
      end
      if ((mem_req0_valid && $isunknown({mem_req0_addr, mem_req0_lane}))
          || (mem_req1_valid && $isunknown({mem_req1_addr, mem_req1_lane}))) begin
        fail("request address or lane is unknown");
      end
    end

    // The synchronizer and the reset register take two edges to reach the flops.
    if (low_edges >= 3) begin
      reset_reached = 1'b1;
    end
    if (low_edges >= 3 && (term_busy || term_done || term_error)) begin
      fail("term outputs are not 0 during core reset");
    end
    if (reset_reached && term_busy && term_done) begin
      fail("term_busy and term_done are both 1");
    end

    if (rst_n && high_edges > 1) begin
      if (term_busy && !previous_busy) begin
        if (!start_expected) begin
          fail("term_busy rose without an accepted start");
        end
        busy_rise_seen = 1'b1;
        busy_rises++;
        busy_rise_cycle = longint'(cycle);
      end
      if (!term_busy && previous_busy && !term_done) begin
        fail("term_busy fell without term_done rising in the same cycle");
      end
      if (term_done && !previous_done) begin
        if (!previous_busy) begin
          fail("term_done rose without a run");
        end
        done_rise_seen = 1'b1;
        done_rise_cycle = longint'(cycle);
      end
      if (!term_done && previous_done && !term_busy) begin
        fail("term_done fell without a start");
      end
    end
    previous_busy = term_busy;
    previous_done = term_done;
  end

  // ring accesses
  task automatic access(input logic [1:0] command, input logic [15:0] address, input logic [31:0] data,
                        output bit got, output logic [1:0] response_cmd, output logic [31:0] response_data);
    longint entry_cycle;
    longint exit_cycle;
    longint exit_ring;
    ring.send(4'd0, command, address, data);
    ring.wait_response(address, RING_TIMEOUT, got, response_cmd, response_data, entry_cycle, exit_cycle,
                       exit_ring);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit got;
    logic [1:0] response_cmd;
    access(READ, address, 32'h0, got, response_cmd, value);
    if (!got) begin
      fail($sformatf("no response to the read of 0x%04x", address));
    end
    if (response_cmd != OK) begin
      fail($sformatf("read of 0x%04x refused", address));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    bit got;
    logic [1:0] response_cmd;
    logic [31:0] response_data;
    access(WRITE, address, value, got, response_cmd, response_data);
    if (!got) begin
      fail($sformatf("no response to the write of 0x%04x", address));
    end
    if (response_cmd != OK) begin
      fail($sformatf("write of 0x%08x to 0x%04x refused", value, address));
    end
  endtask

  // Reads that must all be served, back to back.
  task automatic read_batch(input logic [15:0] addresses [$], output logic [31:0] values [$]);
    ring.read_many(addresses, RING_TIMEOUT);
    foreach (ring.batch_cmd[index]) begin
      if (ring.batch_cmd[index] != OK) begin
        fail($sformatf("read of 0x%04x refused", addresses[index]));
      end
    end
    values = ring.batch_data;
  endtask

  task automatic expect_batch(input logic [15:0] addresses [$], input logic [31:0] expected [$], input string what);
    logic [31:0] values [$];
    read_batch(addresses, values);
    foreach (addresses[index]) begin
      if (values[index] !== expected[index]) begin
        fail($sformatf("0x%04x reads 0x%08x %s, expected 0x%08x", addresses[index], values[index], what,
                       expected[index]));
      end
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%04x) reads 0x%08x, expected 0x%08x", name, address, value, expected));
    end
  endtask

  task automatic expect_refused(input logic [1:0] command, input logic [15:0] address, input logic [31:0] data,
                                input string what);
    bit got;
    logic [1:0] response_cmd;
    logic [31:0] response_data;
    access(command, address, data, got, response_cmd, response_data);
    if (!got) begin
      fail($sformatf("no response to %s", what));
    end
    if (response_cmd != REFUSED) begin
      fail($sformatf("%s was not refused", what));
    end
  endtask

  task automatic expect_no_response(input logic [15:0] address, input int timeout, input string what);
    bit got;
    logic [1:0] response_cmd;
    logic [31:0] response_data;
    longint entry_cycle;
    longint exit_cycle;
    longint exit_ring;
    ring.wait_response(address, timeout, got, response_cmd, response_data, entry_cycle, exit_cycle, exit_ring);
    if (got) begin
      fail($sformatf("%s got a response (cmd %0d)", what, response_cmd));
    end
  endtask

  // The first access after a core reset may still find the core in reset.
  task automatic access_retrying(input logic [1:0] command, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] response_data,
                                 output int refusals);
    bit got;
    logic [1:0] response_cmd;
    refusals = 0;
    forever begin
      access(command, address, data, got, response_cmd, response_data);
      if (!got) begin
        fail($sformatf("no response to the access of 0x%04x after reset", address));
      end
      if (response_cmd == OK) begin
        break;
      end
      refusals++;
      if (refusals > 8) begin
        fail($sformatf("access to 0x%04x still refused after %0d tries", address, refusals));
      end
    end
  endtask

  // cases
  task automatic load_run(string name);
    string file_name;
    for (int index = 0; index < RUN_WORDS; index++) begin
      run_words[index] = '0;
    end
    file_name = {cases_dir, "/", name, ".run"};
    $readmemh(file_name, run_words);
    if (run_words[0] != RUN_MAGIC) begin
      fail($sformatf("cannot read case file %s", file_name));
    end
    run_name = name;
  endtask

  task automatic load_image(string name);
    hbm.load({cases_dir, "/", name, ".mem"}, run_words[1]);
    hbm.row_base = run_words[2];
    hbm.row_check = 1'b1;
  endtask

  task automatic configure(bit read_back = 1'b1);
    write_register(SOURCE, run_words[4]);
    write_register(DELTA_LOG2, run_words[5]);
    write_register(ROW_BASE, run_words[2]);
    write_register(EDGE_BASE, run_words[3]);
    if (read_back) begin
      check_configuration();
    end
  endtask

  task automatic check_configuration();
    expect_batch('{SOURCE, DELTA_LOG2, ROW_BASE, EDGE_BASE},
                 '{run_words[4] & 32'h7FFF, run_words[5] & 32'h1F, run_words[2] & 32'hFFFF_FFE0,
                   run_words[3] & 32'hFFFF_FFE0}, "in the configuration");
  endtask

  task automatic arm_start();
    start_expected = 1'b1;
    busy_rise_seen = 1'b0;
    done_rise_seen = 1'b0;
  endtask

  task automatic start_run();
    arm_start();
    write_register(CTRL, 32'h1);
    start_expected = 1'b0;
    if (!busy_rise_seen) begin
      fail("term_busy did not rise before the start response");
    end
    run_done_state = 1'b0;
  endtask

  task automatic wait_done(longint limit);
    longint deadline;
    deadline = longint'(cycle) + limit;
    while (!done_rise_seen) begin
      @(posedge clk);
      if (longint'(cycle) > deadline) begin
        fail($sformatf("run did not end within %0d cycles", limit));
      end
    end
    measured_run_cycles = done_rise_cycle - busy_rise_cycle;
    run_done_state = 1'b1;
  endtask

  // A full check reads every slice register and the configuration too.
  task automatic check_results(bit full = 1'b1);
    logic [31:0] value;
    logic [31:0] total;
    logic [31:0] peak;
    logic [31:0] run_cycles;
    logic [31:0] xbar;
    logic [31:0] bucket;
    logic [31:0] relax_sum;
    logic [31:0] drops;
    logic [7:0]  rescan_slices;
    longint      difference;
    int          checks;
    logic [15:0] addresses [$];
    logic [31:0] values [$];

    if (!term_done || term_busy) begin
      fail("term_done is not 1 or term_busy is not 0 after the run");
    end
    read_batch('{STATUS, ERROR, BUCKET, RELAX_TOTAL, RUN_CYCLES, RELAX_PEAK, XBAR_TOTAL}, values);
    value = values[1];
    bucket = values[2];
    total = values[3];
    run_cycles = values[4];
    peak = values[5];
    xbar = values[6];
    if (values[0] !== expected_status()) begin
      fail($sformatf("STATUS reads 0x%08x, expected 0x%08x", values[0], expected_status()));
    end
    if (value !== run_words[6]) begin
      fail($sformatf("ERROR reads 0x%08x, expected 0x%08x", value, run_words[6]));
    end
    if (term_error !== (value != 0)) begin
      fail($sformatf("term_error is %0d with ERROR 0x%08x", term_error, value));
    end

    if (bucket < run_words[8] || bucket > run_words[9]) begin
      fail($sformatf("BUCKET reads %0d, expected %0d to %0d", bucket, run_words[8], run_words[9]));
    end

    if (total < run_words[10]) begin
      fail($sformatf("RELAX_TOTAL reads %0d, below the ideal %0d", total, run_words[10]));
    end
    difference = longint'(run_cycles) - measured_run_cycles;
    if (difference < -1 || difference > 1) begin
      fail($sformatf("RUN_CYCLES reads %0d, term_busy to term_done took %0d", run_cycles,
                     measured_run_cycles));
    end
    if (peak > total || peak > 16 * 1024 || (total > 0 && peak == 0)
        || 64'(peak) * 64'(run_cycles / 1024 + 2) < 64'(total)) begin
      fail($sformatf("RELAX_PEAK reads %0d with RELAX_TOTAL %0d over %0d cycles", peak, total, run_cycles));
    end
    if (xbar > total || xbar < run_words[24]) begin
      fail($sformatf("XBAR_TOTAL reads %0d, expected %0d to %0d", xbar, run_words[24], total));
    end

    // slices
    if (full) begin
      addresses.delete();
      for (int slice_number = 0; slice_number < 8; slice_number++) begin
        for (int offset = 0; offset < 4; offset++) begin
          addresses.push_back(slice_register(slice_number, offset));
        end
      end
      read_batch(addresses, values);
      relax_sum = 0;
      rescan_slices = run_words[13][7:0];
      for (int slice_number = 0; slice_number < 8; slice_number++) begin
        logic [31:0] status;
        logic [31:0] errors;
        status = values[4*slice_number];
        errors = values[4*slice_number+1];
        value = values[4*slice_number+2];
        drops = values[4*slice_number+3];
        if (status !== (rescan_slices[slice_number] ? 32'h3 : 32'h1)) begin
          fail($sformatf("S_STATUS of slice %0d reads 0x%08x", slice_number, status));
        end
        if (errors !== ((run_words[7] >> (3 * slice_number)) & 32'h7)) begin
          fail($sformatf("S_ERROR of slice %0d reads 0x%08x, expected 0x%08x", slice_number, errors,
                         (run_words[7] >> (3 * slice_number)) & 32'h7));
        end
        if (value < run_words[16+slice_number]) begin
          fail($sformatf("S_RELAX of slice %0d reads %0d, below the ideal %0d", slice_number, value,
                         run_words[16+slice_number]));
        end
        relax_sum += value;
        if (rescan_slices[slice_number] ? drops == 0 : drops != 0) begin
          fail($sformatf("S_DROPS of slice %0d reads %0d", slice_number, drops));
        end
        if (drops != 0) begin
          $display("INFO slice %0d dropped %0d appends and rescanned", slice_number, drops);
        end
      end
      if (relax_sum != total) begin
        fail($sformatf("S_RELAX of the slices add up to %0d, RELAX_TOTAL reads %0d", relax_sum, total));
      end
      check_configuration();
    end

    // distances
    checks = int'(run_words[12]);
    addresses.delete();
    for (int index = 0; index < checks; index++) begin
      addresses.push_back(DISTANCE | 16'(run_words[32+2*index]));
    end
    read_batch(addresses, values);
    for (int index = 0; index < checks; index++) begin
      if (values[index] !== run_words[33+2*index]) begin
        fail($sformatf("distance of vertex %0d reads 0x%08x, expected 0x%08x", run_words[32+2*index],
                       values[index], run_words[33+2*index]));
      end
    end

    last_total = total;
    last_peak = peak;
    last_run_cycles = run_cycles;
    last_xbar = xbar;
    runs_checked++;
    $display("INFO run %s passed: %0d cycles, %0d relaxations (ideal %0d), peak %0d, crossbar %0d, %0d distances",
             run_name, run_cycles, total, run_words[10], peak, xbar, checks);
  endtask

  task automatic full_run(string name, longint limit, bit full = 1'b1);
    load_run(name);
    configure();
    start_run();
    wait_done(limit);
    check_results(full);
  endtask

  task automatic start_bist();
    write_register(CTRL, 32'h2);
    bist_done_state = 1'b0;
    bist_pass_state = 1'b0;
  endtask

  // Poll STATUS until BIST is done and return the cycle its response left.
  task automatic wait_bist(output longint exit_cycle);
    bit got;
    logic [1:0] response_cmd;
    logic [31:0] status;
    longint entry_cycle;
    longint exit_ring;
    longint deadline;
    deadline = longint'(cycle) + 4 * BIST_CYCLES;
    forever begin
      ring.send(4'd0, READ, STATUS, 32'h0);
      ring.wait_response(STATUS, RING_TIMEOUT, got, response_cmd, status, entry_cycle, exit_cycle, exit_ring);
      if (!got || response_cmd != OK) begin
        fail("STATUS read during BIST failed");
      end
      if (status[3]) begin
        break;
      end
      if (status !== (32'h24 | (32'(run_done_state) << 1))) begin
        fail($sformatf("STATUS reads 0x%08x during BIST", status));
      end
      if (longint'(cycle) > deadline) begin
        fail("BIST did not end");
      end
    end
    bist_done_state = 1'b1;
    bist_pass_state = status[4];
  endtask

  // resets
  task automatic edge_phase(real fraction);
    @(posedge clk);
    #(fraction * clock_period_ns);
  endtask

  // Core reset for exactly length edges, asserted and released 0.3 cycle after an edge.
  task automatic core_reset(int length, output longint release_edge);
    edge_phase(0.3);
    rst_n = 1'b0;
    release_edge = longint'(cycle) + length;
    while (longint'(cycle) < release_edge) begin
      edge_phase(0.3);
    end
    rst_n = 1'b1;
    core_reset_done();
  endtask

  task automatic set_core_period(int picoseconds);
    @(posedge clk);
    period_ps = picoseconds;
    clock_period_ns = real'(picoseconds) / 1000.0;
  endtask

  task automatic core_reset_done();
    run_done_state = 1'b0;
    bist_done_state = 1'b0;
    bist_pass_state = 1'b0;
  endtask

  // Ring reset for exactly 4 ring edges. The packets queued by early_packets
  // are sampled in the first ring cycles after release.
  task automatic ring_reset(input logic [53:0] early_packets [$]);
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b0;
    wait_ring(3);
    if (early_packets.size() > 0) begin
      ring.send_many(early_packets);
    end
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
  endtask

  function automatic logic [53:0] packet(logic [3:0] hop, logic [1:0] command, logic [15:0] address,
                                         logic [31:0] data);
    return {hop, command, address, data};
  endfunction

  // tests
  task automatic test_workload();
    string goal;
    hbm.stall_percent = 0;
    load_run("workload");
    load_image("workload");
    configure();
    start_run();
    wait_done(200_000);
    check_results();
    goal = last_peak >= 15 * 1024 ? "met" : "not met";
    $display("INFO workload: RELAX_TOTAL %0d, RELAX_PEAK %0d, RUN_CYCLES %0d, goal of 15.0 relaxations a cycle %s",
             last_total, last_peak, last_run_cycles, goal);
    $display("FIGURE relax_per_cycle %0.3f", real'(last_peak) / 1024.0);
  endtask

  task automatic test_uniform();
    hbm.stall_percent = 20;
    load_run("uniform");
    load_image("uniform");
    configure();
    start_run();
    wait_done(200_000);
    check_results();
    $display("FIGURE xbar_per_slice_cycle %0.3f", real'(last_xbar) / real'(last_run_cycles) / 8.0);
  endtask

  task automatic test_random();
    string prefix;
    prefix = $sformatf("random%0d", seed);
    hbm.stall_percent = 25;
    hbm.latency_high = 40;
    load_run({prefix, "_0"});
    load_image({prefix, "_a"});
    full_run({prefix, "_0"}, 400_000);
    full_run({prefix, "_1"}, 400_000, 1'b0);

    // a new graph at the same addresses
    load_run({prefix, "_2"});
    load_image({prefix, "_b"});
    full_run({prefix, "_2"}, 400_000);
  endtask

  task automatic test_overflow();
    hbm.stall_percent = 5;
    hbm.latency_high = 32;
    load_run("overflow");
    load_image("overflow");
    full_run("overflow", 600_000);

    // slices 2 and 6 rescan, and their passes meet words with a single match
    load_run("passes");
    load_image("passes");
    full_run("passes", 100_000);

    // heavy updates from slice 5 land in slice 0 during its fill pass
    load_run("landing");
    load_image("landing");
    full_run("landing", 100_000);
  endtask

  // Cycles from the last response beat to the offset request of the vertex
  // that opens the next bucket, and of the target of an uncontended remote update.
  task automatic arm_markers();
    for (int marker = 0; marker < 2; marker++) begin
      hbm.marker_burst[marker] = 27'((run_words[2] >> 5) + (run_words[25+marker] >> 3));
      hbm.marker_gap[marker] = -1;
    end
  endtask

  task automatic report_markers(string name);
    if (hbm.marker_gap[0] < 0 || hbm.marker_gap[1] < 0) begin
      fail("a marked vertex never fetched its offsets");
    end
    $display("FIGURE %s_next_bucket_request_cycles %0d", name, hbm.marker_gap[0]);
    $display("FIGURE %s_remote_update_request_cycles %0d", name, hbm.marker_gap[1]);
  endtask

  // Offset requests of the vertices that open bucket 1 from the head
  // registers. All slices advance in one cycle, and a pseudo-channel takes one
  // request a cycle from its four slices, so without stalls they are all taken
  // within HEAD_SPREAD cycles of the first.
  localparam int HEAD_SPREAD = 3;

  task automatic arm_head_markers();
    for (int slice_number = 0; slice_number < 8; slice_number++) begin
      hbm.marker_burst[2+slice_number] = '1;
      hbm.marker_gap[2+slice_number] = -1;
      hbm.marker_cycle[2+slice_number] = -1;
      if (run_words[27][slice_number]) begin
        hbm.marker_burst[2+slice_number] = 27'((run_words[2] >> 5) + ((32'(slice_number) * 4096 + run_words[28]) >> 3));
      end
    end
  endtask

  task automatic check_head_markers(string name);
    longint first_cycle;
    longint last_cycle;
    longint first_gap;
    first_cycle = -1;
    last_cycle = -1;
    first_gap = -1;
    for (int slice_number = 0; slice_number < 8; slice_number++) begin
      if (run_words[27][slice_number]) begin
        if (hbm.marker_cycle[2+slice_number] < 0) begin
          fail($sformatf("the head vertex of slice %0d never fetched its offsets", slice_number));
        end
        if (first_cycle < 0 || hbm.marker_cycle[2+slice_number] < first_cycle) begin
          first_cycle = hbm.marker_cycle[2+slice_number];
          first_gap = hbm.marker_gap[2+slice_number];
        end
        if (hbm.marker_cycle[2+slice_number] > last_cycle) begin
          last_cycle = hbm.marker_cycle[2+slice_number];
        end
      end
    end
    $display("INFO %s: first head vertex request %0d cycles after the last response beat, the last %0d cycles after the first",
             name, first_gap, last_cycle - first_cycle);
    for (int slice_number = 0; slice_number < 8; slice_number++) begin
      if (run_words[27][slice_number] && hbm.marker_cycle[2+slice_number] - first_cycle > HEAD_SPREAD) begin
        fail($sformatf("slice %0d requested its head vertex %0d cycles after the first slice, more than %0d",
                       slice_number, hbm.marker_cycle[2+slice_number] - first_cycle, HEAD_SPREAD));
      end
    end
  endtask

  task automatic test_latency();
    hbm.stall_percent = 0;
    hbm.latency_low = 23;
    hbm.latency_high = 40;
    load_run("latency_list");
    load_image("latency");
    configure();
    arm_markers();
    start_run();
    wait_done(200_000);
    check_results(1'b0);
    report_markers("latency_list");

    load_run("latency_rescan");
    configure();
    arm_markers();
    start_run();
    wait_done(400_000);
    check_results();
    report_markers("latency_rescan");

    // every slice opens the next bucket from its head register
    load_run("heads");
    load_image("heads");
    configure();
    arm_head_markers();
    start_run();
    wait_done(200_000);
    check_results();
    check_head_markers("heads");
  endtask

  task automatic test_reset_core();
    logic [15:0] addresses [$];
    logic [31:0] expected [$];
    longint release_edge;
    longint deadline;
    bit got;
    logic [1:0] response_cmd;
    logic [31:0] value;
    longint entry_cycle;
    longint exit_cycle;
    longint exit_ring;
    int refusals;

    // a run with bursts outstanding
    hbm.stall_percent = 25;
    load_run("mid_0");
    load_image("mid");
    configure();
    start_run();
    deadline = longint'(cycle) + 20_000;
    while (hbm.outstanding_total() < 6) begin
      @(posedge clk);
      if (longint'(cycle) > deadline) begin
        fail("no bursts outstanding to reset over");
      end
    end

    // core reset with a ring access in flight
    ring.send(4'd0, READ, slice_register(7, 1), 32'h0);
    wait_ring(2);
    edge_phase(0.3);
    rst_n = 1'b0;
    release_edge = longint'(cycle) + RESET_CYCLES;
    $display("INFO core reset at cycle %0d with %0d bursts outstanding", cycle, hbm.outstanding_total());
    ring.wait_response(slice_register(7, 1), RING_TIMEOUT, got, response_cmd, value, entry_cycle,
                       exit_cycle, exit_ring);
    if (!got) begin
      fail("the ring access in flight at core reset got no response");
    end
    if (response_cmd == OK && value != 0) begin
      fail($sformatf("S_ERROR read across core reset returned 0x%08x", value));
    end
    expect_refused(READ, STATUS, 32'h0, "a STATUS read during core reset");
    expect_refused(WRITE, CTRL, 32'h1, "a start during core reset");
    while (longint'(cycle) < release_edge - 40) begin
      @(posedge clk);
    end
    if (hbm.outstanding_total() != 0) begin
      fail("bursts still outstanding late in the core reset");
    end

    // The next run uses every register at its reset value.
    load_run("reset0");
    load_image("reset0");
    for (int lane = 0; lane < 8; lane++) begin
      for (int offset = 1; offset <= 3; offset++) begin
        hbm.schedule_orphan(lane, release_edge + offset);
      end
    end
    while (longint'(cycle) < release_edge) begin
      edge_phase(0.3);
    end
    rst_n = 1'b1;
    core_reset_done();

    arm_start();
    access_retrying(WRITE, CTRL, 32'h1, value, refusals);
    start_expected = 1'b0;
    if (!busy_rise_seen) begin
      fail("term_busy did not rise before the start response");
    end
    $display("INFO first start after core reset refused %0d times", refusals);
    wait_done(400_000);
    check_results();

    // idle core reset, then every register at its reset value
    wait_cycles(20);
    edge_phase(0.3);
    for (int lane = 0; lane < 8; lane++) begin
      for (int offset = 1; offset <= 3; offset++) begin
        hbm.schedule_orphan(lane, longint'(cycle) + RESET_CYCLES + 1 + offset);
      end
    end
    hbm.schedule_orphan(5, longint'(cycle) + RESET_CYCLES + 1 + 4);
    core_reset(RESET_CYCLES, release_edge);
    if (release_edge != longint'(cycle)) begin
      fail("bench reset timing is off");
    end
    access_retrying(READ, ERROR, 32'h0, value, refusals);
    if (value !== 32'h4) begin
      fail($sformatf("ERROR reads 0x%08x after an orphan beat 4 cycles after reset, expected 0x4", value));
    end
    addresses = '{STATUS, SOURCE, DELTA_LOG2, ROW_BASE, EDGE_BASE, BUCKET, BIST_FAIL_LO, BIST_FAIL_HI, RELAX_TOTAL,
                  RELAX_PEAK, RUN_CYCLES, XBAR_TOTAL};
    expected = '{32'h20, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int slice_number = 0; slice_number < 8; slice_number++) begin
      for (int offset = 0; offset < 4; offset++) begin
        addresses.push_back(slice_register(slice_number, offset));
        expected.push_back(offset == 0 ? 32'h1 : (offset == 1 && slice_number == 5) ? 32'h4 : 32'h0);
      end
    end
    expect_batch(addresses, expected, "after reset");
    if (term_error !== 1'b1) begin
      fail("term_error is 0 with ERROR set");
    end

    // S_ERROR takes a write, which clears it
    write_register(slice_register(5, 1), 32'h7);
    expect_register(slice_register(5, 1), 32'h0, "S_ERROR of slice 5 after a write");
    expect_register(ERROR, 32'h0, "ERROR after the S_ERROR write");
    wait_cycles(8);
    if (term_error !== 1'b0) begin
      fail("term_error is 1 with ERROR clear");
    end
  endtask

  task automatic test_reset_ring();
    logic [53:0] early [$];
    logic [53:0] during [$];

    hbm.stall_percent = 25;
    hbm.latency_high = 64;
    load_run("small_0");
    load_image("small");
    configure();
    start_run();
    wait_cycles(300);

    // ring reset in the middle of an access, with packets during and just after it
    ring.send(4'd0, READ, SOURCE, 32'h0);
    wait_ring(2);
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b0;
    during.push_back(packet(4'd2, READ, 16'h1234, 32'h5555_AAAA));
    during.push_back(packet(4'd0, OK, 16'h4321, 32'h0));
    ring.send_many(during);
    wait_ring(3);
    early.push_back(packet(4'd0, READ, DELTA_LOG2, 32'h0));
    ring.send_many(early);
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
    expect_no_response(SOURCE, 60, "the access lost to ring reset");
    expect_no_response(DELTA_LOG2, 1, "a request in the first ring cycle after ring reset");
    if (!term_busy) begin
      fail("the run ended before the ring reset test, so it proves nothing");
    end
    expect_register(SOURCE, run_words[4], "SOURCE after ring reset");
    wait_done(400_000);
    check_results(1'b0);
  endtask

  task automatic test_reset_both();
    longint entry_ring;
    longint assert_ring;
    longint transfer;
    bit got;
    logic [1:0] response_cmd;
    logic [31:0] value;
    longint entry_cycle;
    longint exit_cycle;
    longint exit_ring;
    int iterations;
    int refusals;

    hbm.stall_percent = 25;
    hbm.latency_high = 64;
    load_run("tiny_0");
    load_image("tiny");
    configure();

    // length of one transfer in ring cycles
    ring.send(4'd0, READ, SOURCE, 32'h0);
    ring.wait_response(SOURCE, RING_TIMEOUT, got, response_cmd, value, entry_cycle, exit_cycle, exit_ring);
    transfer = exit_ring - ring.last_entry_ring;
    iterations = transfer + 1 > 12 ? 12 : int'(transfer) + 1;
    $display("INFO one ring transfer takes %0d ring cycles, sweeping %0d reset phases", transfer, iterations);

    for (int iteration = 0; iteration < iterations; iteration++) begin
      real ring_fraction;
      real core_fraction;
      string outcome;
      load_run($sformatf("tiny_%0d", iteration % 3));
      configure(1'b0);
      start_run();
      wait_cycles(random_between(20, 400));

      // both resets, asserted iteration ring cycles into a transfer
      ring.send(4'd0, READ, SOURCE, 32'h0);
      @(posedge ring_clk);
      @(posedge ring_clk);
      entry_ring = ring.ring_cycle;
      repeat (iteration) @(posedge ring_clk);
      ring_fraction = real'(random_between(1, 99)) / 10.0;
      #(ring_fraction);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      assert_ring = ring.ring_cycle;
      wait_cycles(RESET_CYCLES);
      core_fraction = real'(random_between(5, 95)) / 100.0;
      #(core_fraction * clock_period_ns);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      core_reset_done();

      // a response that left before the reset is still checked
      ring.wait_response(SOURCE, 1, got, response_cmd, value, entry_cycle, exit_cycle, exit_ring);
      if (got && (response_cmd != OK || value != run_words[4])) begin
        fail($sformatf("SOURCE read before reset returned cmd %0d data 0x%08x (entry ring %0d, reset after ring %0d, exit ring %0d)",
                       response_cmd, value, entry_ring, assert_ring, exit_ring));
      end
      if (hbm.outstanding_total() != 0) begin
        fail("bursts outstanding after a reset of 256 cycles");
      end
      outcome = got ? "before reset" : "lost";
      $display("INFO reset %0d asserted %0d ring cycles and %0.1f ns into a transfer, response %s", iteration,
               iteration, ring_fraction, outcome);
      wait_ring(3);
      access_retrying(WRITE, SOURCE, run_words[4], value, refusals);
      configure(1'b0);
      start_run();
      wait_done(400_000);
      check_results(1'b0);
    end
  endtask

  function automatic int expected_fault_bit(string fault);
    int position;
    int slice_number;
    int macro;
    slice_number = -1;
    macro = -1;
    position = find(fault, "g_slice[");
    if (position >= 0) begin
      slice_number = fault.getc(position + 8) - 8'd48;
    end
    position = find(fault, "g_slice__BRA__");
    if (position >= 0) begin
      slice_number = fault.getc(position + 14) - 8'd48;
    end
    position = find(fault, "u_bank");
    if (position >= 0) begin
      macro = fault.getc(position + 6) - 8'd48;
    end
    position = find(fault, "u_list");
    if (position >= 0) begin
      macro = 4 + fault.getc(position + 6) - 8'd48;
    end
    if (find(fault, "u_stage") >= 0) begin
      macro = 7;
    end
    if (slice_number < 0 || slice_number > 7 || macro < 0 || macro > 7) begin
      fail($sformatf("cannot tell the macro of +sram_fault=%s", fault));
    end
    return 8 * slice_number + macro;
  endfunction

  task automatic test_bist();
    string fault;
    int fault_bit;
    logic [63:0] expected_fail;
    longint entry_cycle;
    longint exit_cycle;
    longint start_entry;
    bit got;
    logic [1:0] response_cmd;
    logic [31:0] value;
    longint exit_ring;

    expected_fail = '0;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      fault_bit = expected_fault_bit(fault);
      expected_fail[fault_bit] = 1'b1;
      $display("INFO planted fault in %s, expecting fail bit %0d", fault, fault_bit);
    end

    expect_register(STATUS, expected_status(), "STATUS before BIST");
    ring.send(4'd0, WRITE, CTRL, 32'h2);
    ring.wait_response(CTRL, RING_TIMEOUT, got, response_cmd, value, start_entry, exit_cycle, exit_ring);
    if (!got || response_cmd != OK) begin
      fail("BIST start refused");
    end
    wait_bist(exit_cycle);
    expect_register(STATUS, expected_status(), "STATUS after BIST");
    if (bist_pass_state != (expected_fail == 0)) begin
      fail($sformatf("BIST pass bit is %0d", bist_pass_state));
    end
    expect_register(BIST_FAIL_LO, expected_fail[31:0], "BIST_FAIL_LO");
    expect_register(BIST_FAIL_HI, expected_fail[63:32], "BIST_FAIL_HI");
    if (exit_cycle - start_entry < BIST_CYCLES) begin
      fail($sformatf("BIST ended %0d cycles after its start, less than the %0d it takes",
                     exit_cycle - start_entry, BIST_CYCLES));
    end
    $display("FIGURE bist_cycles %0d", exit_cycle - start_entry);
  endtask

  task automatic test_bist_conflict();
    longint exit_cycle;
    int rises;

    // clean BIST
    start_bist();
    wait_bist(exit_cycle);
    if (!bist_pass_state) begin
      fail("BIST without a fault did not pass");
    end
    expect_register(BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO");
    expect_register(BIST_FAIL_HI, 32'h0, "BIST_FAIL_HI");

    // a run start and a distance read during BIST
    rises = busy_rises;
    start_bist();
    expect_refused(WRITE, CTRL, 32'h1, "a start during BIST");
    expect_refused(READ, DISTANCE | 16'd5, 32'h0, "a distance read during BIST");
    wait_bist(exit_cycle);
    if (!bist_pass_state || busy_rises != rises) begin
      fail("BIST failed or a run started during BIST");
    end
    expect_register(STATUS, expected_status(), "STATUS after BIST");
    expect_register(BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO");

    // a BIST start during a run, on a graph whose updates meet in the relax queues
    hbm.stall_percent = 10;
    hbm.latency_high = 48;
    load_run("banks");
    load_image("banks");
    configure();
    start_run();
    wait_cycles(300);
    expect_refused(WRITE, CTRL, 32'h2, "a BIST start during a run");
    wait_done(400_000);
    check_results(1'b0);
    expect_register(BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO after the run");
    expect_register(BIST_FAIL_HI, 32'h0, "BIST_FAIL_HI after the run");

    // vertices of every bank improved again from each source after their queue entries have left
    load_run("requeue");
    load_image("requeue");
    full_run("requeue", 200_000, 1'b0);

    // lane 0 and the landing input with one vertex in the same cycle
    load_run("joins");
    load_image("joins");
    full_run("joins", 100_000, 1'b0);
  endtask

  task automatic test_ports();
    logic [53:0] burst [$];
    logic [53:0] early [$];
    logic [15:0] unmapped [$];
    logic [15:0] read_only [$];
    int slow_periods [4] = '{2900, 4300, 5300, 7700};
    bit got;
    logic [1:0] response_cmd;
    logic [31:0] value;
    logic [31:0] original;
    longint entry_cycle;
    longint exit_cycle;
    longint exit_ring;
    longint busy_exit;
    longint release_edge;
    real release_time;
    int forwarded;
    string outcome;

    // Packets sampled 1, 2 and 3 ring cycles after a ring reset: only the third counts.
    early.push_back(packet(4'd0, READ, SOURCE, 32'h0));
    early.push_back(packet(4'd0, READ, DELTA_LOG2, 32'h0));
    early.push_back(packet(4'd0, READ, ROW_BASE, 32'h0));
    ring_reset(early);
    ring.wait_response(ROW_BASE, RING_TIMEOUT, got, response_cmd, value, entry_cycle, exit_cycle, exit_ring);
    if (!got || response_cmd != OK || value != 0) begin
      fail("the request 3 ring cycles after ring reset was not answered with ROW_BASE");
    end
    expect_no_response(SOURCE, 20, "a request 1 ring cycle after ring reset");
    expect_no_response(DELTA_LOG2, 1, "a request 2 ring cycles after ring reset");

    // forwarding, back to back and with gaps
    forwarded = ring.forwarded;
    for (int index = 0; index < 48; index++) begin
      if (index % 3 == 0) begin
        burst.push_back(packet(4'(next_random()), 2'(2 + index % 2), 16'(next_random()), next_random()));
      end else begin
        burst.push_back(packet(4'(random_between(1, 15)), 2'(index % 2), 16'(next_random()), next_random()));
      end
    end
    ring.send_many(burst);
    wait_ring(60);
    for (int index = 0; index < 8; index++) begin
      ring.send(4'(random_between(1, 15)), WRITE, 16'h0000, next_random());
      wait_ring(random_between(0, 3));
    end
    wait_ring(4);
    if (ring.forwarded - forwarded != 56) begin
      fail($sformatf("%0d of 56 packets were passed on", ring.forwarded - forwarded));
    end

    // the own response waits for a free ring cycle
    burst.delete();
    burst.push_back(packet(4'd0, READ, SOURCE, 32'h0));
    for (int index = 0; index < 80; index++) begin
      burst.push_back(packet(4'(random_between(1, 15)), READ, 16'(next_random()), next_random()));
    end
    ring.send_many(burst);
    ring.wait_response(SOURCE, RING_TIMEOUT, got, response_cmd, value, entry_cycle, exit_cycle, exit_ring);
    if (!got || response_cmd != OK) begin
      fail("no response behind a stream of passing packets");
    end
    if (exit_ring != ring.last_forward_ring + 1) begin
      fail($sformatf("the response left in ring cycle %0d, the last passing packet in %0d", exit_ring,
                     ring.last_forward_ring));
    end

    // unmapped addresses
    unmapped = '{16'h000E, 16'h00FF, 16'h0FFF, 16'h2000, 16'h4001, 16'h7FFF, 16'h1004, 16'h13FF, 16'h1710};
    foreach (unmapped[index]) begin
      expect_refused(READ, unmapped[index], 32'h0, $sformatf("a read of unmapped 0x%04x", unmapped[index]));
      expect_refused(WRITE, unmapped[index], 32'h1,
                     $sformatf("a write to unmapped 0x%04x", unmapped[index]));
    end

    // read-only registers stay unchanged
    read_only = '{STATUS, BUCKET, ERROR, BIST_FAIL_LO, BIST_FAIL_HI, RELAX_TOTAL, RELAX_PEAK, RUN_CYCLES,
                  XBAR_TOTAL, slice_register(0, 0), slice_register(3, 2), slice_register(7, 3),
                  DISTANCE | 16'd4100};
    foreach (read_only[index]) begin
      read_register(read_only[index], original);
      expect_refused(WRITE, read_only[index], 32'hFFFF_FFFF,
                     $sformatf("a write to read-only 0x%04x", read_only[index]));
      expect_register(read_only[index], original, "a read-only register after a write");
    end

    // writable registers keep their fields only
    write_register(SOURCE, 32'hFFFF_8123);
    expect_register(SOURCE, 32'h0000_0123, "SOURCE with reserved bits written");
    write_register(DELTA_LOG2, 32'hFFFF_FFE5);
    expect_register(DELTA_LOG2, 32'h0000_0005, "DELTA_LOG2 with reserved bits written");
    write_register(ROW_BASE, 32'h1234_567F);
    expect_register(ROW_BASE, 32'h1234_5660, "ROW_BASE with ignored bits written");
    write_register(EDGE_BASE, 32'h8765_433F);
    expect_register(EDGE_BASE, 32'h8765_4320, "EDGE_BASE with ignored bits written");

    // Writes read back with the core clock slowed, so that the core takes a
    // request up to two ring cycles after the one in which req rose. The ring
    // side must hold the request fields until the acknowledge.
    foreach (slow_periods[index]) begin
      logic [31:0] written;
      set_core_period(slow_periods[index]);
      written = next_random();
      write_register(SOURCE, written);
      expect_register(SOURCE, written & 32'h7FFF, $sformatf("SOURCE with a %0d ps core clock", slow_periods[index]));
      write_register(slice_register(index, 1), written);
      expect_register(slice_register(index, 1), 32'h0,
                      $sformatf("S_ERROR of slice %0d with a %0d ps core clock", index, slow_periods[index]));
      expect_register(slice_register(7 - index, 0), 32'h1,
                      $sformatf("S_STATUS of slice %0d with a %0d ps core clock", 7 - index, slow_periods[index]));
    end
    set_core_period($rtoi(period_ns * 1000.0 + 0.5));

    // a request while one is in progress
    burst.delete();
    burst.push_back(packet(4'd0, READ, slice_register(7, 1), 32'h0));
    burst.push_back(packet(4'd0, READ, DELTA_LOG2, 32'h0));
    ring.send_many(burst);
    ring.wait_response(DELTA_LOG2, RING_TIMEOUT, got, response_cmd, value, entry_cycle, exit_cycle, busy_exit);
    if (!got || response_cmd != REFUSED) begin
      fail("a request during another was not refused");
    end
    ring.wait_response(slice_register(7, 1), RING_TIMEOUT, got, response_cmd, value, entry_cycle, exit_cycle,
                       exit_ring);
    if (!got || response_cmd != OK || value != 0) begin
      fail("the first of two overlapping requests did not complete");
    end
    if (busy_exit >= exit_ring) begin
      fail("the busy refusal left after the first request's response");
    end

    // distance reads and a second start during a run
    hbm.stall_percent = 25;
    hbm.latency_high = 64;
    load_run("small_1");
    load_image("small");
    configure();
    start_run();
    wait_cycles(400);
    expect_refused(READ, DISTANCE | 16'(run_words[4]), 32'h0, "a distance read during a run");
    expect_refused(WRITE, CTRL, 32'h1, "a start during a run");
    wait_done(400_000);
    check_results(1'b0);

    // A ring access sampled in the first ring cycle after a core reset. It is
    // queued one ring cycle ahead, so it is driven just before the release.
    edge_phase(0.3);
    rst_n = 1'b0;
    release_edge = longint'(cycle) + RESET_CYCLES;
    release_time = $realtime + RESET_CYCLES * clock_period_ns;
    fork
      begin
        while (longint'(cycle) < release_edge) begin
          edge_phase(0.3);
        end
        rst_n = 1'b1;
        core_reset_done();
      end
      begin
        forever begin
          @(negedge ring_clk);
          if ($realtime + 5.0 < release_time && release_time <= $realtime + 15.0) begin
            ring.pending.push_back(packet(4'd0, READ, SOURCE, 32'h0));
            break;
          end
        end
      end
    join
    ring.wait_response(SOURCE, RING_TIMEOUT, got, response_cmd, value, entry_cycle, exit_cycle, exit_ring);
    if (!got || (response_cmd == OK && value != 0)) begin
      fail("the ring access just after core reset got no response or a wrong SOURCE");
    end
    outcome = response_cmd == OK ? "served" : "refused";
    $display("INFO ring access just after core reset %s", outcome);

    // Slice registers stay readable during a run; only distance reads are refused.
    load_run("small_2");
    configure();
    start_run();
    wait_cycles(300);
    expect_register(slice_register(7, 1), 32'h0, "S_ERROR of slice 7 during a run");
    expect_register(slice_register(2, 3), 32'h0, "S_DROPS of slice 2 during a run");
    wait_done(400_000);
    check_results(1'b0);
  endtask

  // main
  initial begin
    logic [31:0] value;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<name> given");
    end
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    hbm.random_state = 32'h1234_5678 ^ (32'(seed) * 32'h85EB_CA6B);
    ring.random_state = 32'h0BAD_5EED ^ (32'(seed) * 32'hC2B2_AE35);

    // power-on reset of both domains
    // Both resets fall before the first edge of either clock, because a reset
    // that is low from time 0 has no falling edge and the synchronizers would
    // miss their asynchronous assert. The design's assertions are qualified by
    // registered resets that hold no defined value until the reset has passed
    // through them, so we keep the assertions off until the release.
    $assertoff;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES + 8);
    edge_phase(0.3);
    rst_n = 1'b1;
    $asserton;
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
    wait_ring(4);

    case (test_name)
      "workload":      test_workload();
      "uniform":       test_uniform();
      "random":        test_random();
      "overflow":      test_overflow();
      "latency":       test_latency();
      "reset_core":    test_reset_core();
      "reset_ring":    test_reset_ring();
      "reset_both":    test_reset_both();
      "bist":          test_bist();
      "bist_conflict": test_bist_conflict();
      "ports":         test_ports();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing may be left over on the ring or at the memory
    wait_ring(8);
    if (!ring.idle()) begin
      fail("ring packets left over at the end");
    end
    if (hbm.outstanding_total() != 0) begin
      fail("bursts outstanding at the end");
    end
    $display("INFO %s: %0d runs checked, %0d core cycles, %0d bursts, %0d ring packets passed on", test_name,
             runs_checked, cycle, hbm.accepted[0] + hbm.accepted[1], ring.forwarded);

    // Stopping the clocks ends the simulation, so no tool message follows.
    $display("BENCH PASS");
    running = 1'b0;
  end

endmodule
