// BIST of the tile's gate-level netlist over the register ring, run by scripts/bist_gate.sh
module bist_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] CTRL         = 16'h0000;
  localparam logic [15:0] STATUS       = 16'h0001;
  localparam logic [15:0] BIST_FAIL_LO = 16'h0008;
  localparam logic [15:0] BIST_FAIL_HI = 16'h0009;
  localparam logic [15:0] DISTANCE     = 16'h8000;

  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] OK = 2'd2;
  localparam logic [1:0] REFUSED = 2'd3;

  localparam int RESET_CYCLES = 256;
  localparam int RING_TIMEOUT = 400;
  localparam int ENABLE_CYCLES = 5130;
  localparam int OPERATIONS = 5120;

  // clocks, with the phases of the tile testbench
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [63:0] cycle = '0;
  bit          running = 1'b1;

  initial begin
    while (running) begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    while (running) begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tile
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [3:0]   ring_in_hop = '0;
  logic [1:0]   ring_in_cmd = '0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [3:0]   ring_out_hop;
  logic [1:0]   ring_out_cmd;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         mem_req0_valid;
  logic         mem_req1_valid;
  logic         term_busy;
  logic         term_done;
  logic         term_error;

  sssp_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mem_req0_valid (mem_req0_valid),
    .mem_req0_ready (1'b1),
    .mem_req0_addr  (),
    .mem_req0_lane  (),
    .mem_req1_valid (mem_req1_valid),
    .mem_req1_ready (1'b1),
    .mem_req1_addr  (),
    .mem_req1_lane  (),
    .mem_rsp_valid  (8'd0),
    .mem_rsp_data   (512'd0),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (136'd0),
    .scan_out       ()
  );

  function automatic void fail(string reason);
    $display("BIST_GATE FAIL: %s (core cycle %0d, time %0t)", reason, cycle, $time);
    $finish;
  endfunction

  // BIST broadcast at each slice's pins
  int enable_cycles [8];
  int operations [8];

  always @(posedge clk) begin
    if (rst_n && dut.\g_slice[0].u_slice .bist_enable === 1'b1) enable_cycles[0]++;
    if (rst_n && dut.\g_slice[0].u_slice .bist_valid === 1'b1) operations[0]++;
  end

  always @(posedge clk) begin
    if (rst_n && dut.\g_slice[1].u_slice .bist_enable === 1'b1) enable_cycles[1]++;
    if (rst_n && dut.\g_slice[1].u_slice .bist_valid === 1'b1) operations[1]++;
  end

  always @(posedge clk) begin
    if (rst_n && dut.\g_slice[2].u_slice .bist_enable === 1'b1) enable_cycles[2]++;
    if (rst_n && dut.\g_slice[2].u_slice .bist_valid === 1'b1) operations[2]++;
  end

  always @(posedge clk) begin
    if (rst_n && dut.\g_slice[3].u_slice .bist_enable === 1'b1) enable_cycles[3]++;
    if (rst_n && dut.\g_slice[3].u_slice .bist_valid === 1'b1) operations[3]++;
  end

  always @(posedge clk) begin
    if (rst_n && dut.\g_slice[4].u_slice .bist_enable === 1'b1) enable_cycles[4]++;
    if (rst_n && dut.\g_slice[4].u_slice .bist_valid === 1'b1) operations[4]++;
  end

  always @(posedge clk) begin
    if (rst_n && dut.\g_slice[5].u_slice .bist_enable === 1'b1) enable_cycles[5]++;
    if (rst_n && dut.\g_slice[5].u_slice .bist_valid === 1'b1) operations[5]++;
  end

  always @(posedge clk) begin
    if (rst_n && dut.\g_slice[6].u_slice .bist_enable === 1'b1) enable_cycles[6]++;
    if (rst_n && dut.\g_slice[6].u_slice .bist_valid === 1'b1) operations[6]++;
  end

  always @(posedge clk) begin
    if (rst_n && dut.\g_slice[7].u_slice .bist_enable === 1'b1) enable_cycles[7]++;
    if (rst_n && dut.\g_slice[7].u_slice .bist_valid === 1'b1) operations[7]++;
  end

  // ring
  // One request at a time, driven at a falling ring edge. The tile samples it
  // two ring edges after the one at which the last response was seen, as with
  // the tile testbench's ring driver, so bist_cycles is measured the same way.
  logic [15:0] waiting_addr;
  bit          waiting = 1'b0;
  bit          answered = 1'b0;
  logic [1:0]  answer_cmd;
  logic [31:0] answer_data;
  longint      entry_cycle;
  longint      exit_cycle;
  longint      ring_cycle = 0;
  bit          ring_checked = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_in_valid) begin
      entry_cycle = longint'(cycle);
    end
    if (ring_checked) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end
      if (ring_out_valid) begin
        // Field by field, since Icarus finds an unknown in the concatenation of these known ports.
        if ($isunknown(ring_out_hop) || $isunknown(ring_out_cmd) || $isunknown(ring_out_addr)
            || $isunknown(ring_out_data)) begin
          fail($sformatf("ring_out packet is unknown: hop %h cmd %h addr %h data %h", ring_out_hop, ring_out_cmd,
                         ring_out_addr, ring_out_data));
        end
        if (!waiting || answered || ring_out_addr != waiting_addr || ring_out_hop != 0 || ring_out_cmd < 2) begin
          fail($sformatf("unexpected packet on ring_out: hop %0d cmd %0d addr 0x%04x data 0x%08x", ring_out_hop,
                         ring_out_cmd, ring_out_addr, ring_out_data));
        end
        answered = 1'b1;
        answer_cmd = ring_out_cmd;
        answer_data = ring_out_data;
        exit_cycle = longint'(cycle);
      end
    end
  end

  task automatic access(input logic [1:0] command, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] response_cmd, output logic [31:0] response_data);
    longint deadline;
    @(negedge ring_clk);
    waiting_addr = address;
    waiting = 1'b1;
    answered = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_hop = 4'd0;
    ring_in_cmd = command;
    ring_in_addr = address;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_cmd = 2'd0;
    ring_in_addr = 16'd0;
    ring_in_data = 32'd0;
    deadline = ring_cycle + RING_TIMEOUT;
    while (!answered) begin
      if (ring_cycle > deadline) begin
        fail($sformatf("no response to the access of 0x%04x", address));
      end
      @(negedge ring_clk);
    end
    waiting = 1'b0;
    response_cmd = answer_cmd;
    response_data = answer_data;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] response_cmd;
    access(READ, address, 32'h0, response_cmd, value);
    if (response_cmd != OK) begin
      fail($sformatf("read of 0x%04x refused", address));
    end
  endtask

  task automatic expect_refused(input logic [1:0] command, input logic [15:0] address, input logic [31:0] data,
                                input string what);
    logic [1:0] response_cmd;
    logic [31:0] response_data;
    access(command, address, data, response_cmd, response_data);
    if (response_cmd != REFUSED) begin
      fail($sformatf("%s was not refused", what));
    end
    $display("BIST_GATE refused as it should: %s", what);
  endtask

  // test
  logic [63:0] expected_fail;
  logic [63:0] fail_bits;
  logic [31:0] value;
  logic [31:0] status;
  logic [1:0]  response_cmd;
  longint      start_entry;
  longint      done_exit;
  longint      watchdog_cycles;
  int          polls;
  bit          refusals;

  always @(posedge clk) begin
    if (cycle > 64'(watchdog_cycles)) begin
      fail($sformatf("watchdog: test ran past %0d core cycles", watchdog_cycles));
    end
  end

  initial begin
    expected_fail = '0;
    watchdog_cycles = 20_000;
    void'($value$plusargs("expect_fail=%h", expected_fail));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    refusals = $test$plusargs("refusals");
    $display("BIST_GATE expecting fail bits 0x%016x", expected_fail);

    // power-on reset of both domains
    // Both resets fall after time 0, so the synchronizers see an edge.
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES + 8) @(posedge clk);
    @(posedge clk);
    #0.333 rst_n = 1'b1;
    @(posedge ring_clk);
    #3.0 ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_checked = 1'b1;
    @(posedge ring_clk);

    read_register(STATUS, status);
    if (status !== 32'h20) begin
      fail($sformatf("STATUS reads 0x%08x before BIST, expected 0x00000020", status));
    end

    // start
    access(WRITE, CTRL, 32'h2, response_cmd, value);
    if (response_cmd != OK) begin
      fail("BIST start refused");
    end
    start_entry = entry_cycle;
    $display("BIST_GATE start accepted, request at the ring port in core cycle %0d", start_entry);

    if (refusals) begin
      expect_refused(WRITE, CTRL, 32'h1, "a run start during BIST");
      expect_refused(WRITE, CTRL, 32'h2, "a BIST start during BIST");
      expect_refused(READ, DISTANCE | 16'd5, 32'h0, "a distance read during BIST");
    end

    // poll
    polls = 0;
    forever begin
      access(READ, STATUS, 32'h0, response_cmd, status);
      polls++;
      if (response_cmd != OK) begin
        fail("STATUS read during BIST refused");
      end
      if (status[3] === 1'b1) begin
        break;
      end
      if (status !== 32'h24) begin
        fail($sformatf("STATUS reads 0x%08x during BIST", status));
      end
    end
    done_exit = exit_cycle;
    $display("BIST_GATE STATUS 0x%08x after %0d polls, response left the ring port in core cycle %0d", status,
             polls, done_exit);

    // result
    read_register(BIST_FAIL_LO, value);
    fail_bits[31:0] = value;
    read_register(BIST_FAIL_HI, value);
    fail_bits[63:32] = value;
    $display("BIST_GATE BIST_FAIL_HI 0x%08x BIST_FAIL_LO 0x%08x", fail_bits[63:32], fail_bits[31:0]);
    for (int index = 0; index < 64; index++) begin
      if (fail_bits[index] === 1'b1) begin
        $display("BIST_GATE fail bit %0d: slice %0d macro %0d", index, index / 8, index % 8);
      end
    end
    for (int slice_number = 0; slice_number < 8; slice_number++) begin
      $display("BIST_GATE slice %0d pins: enable high %0d cycles, %0d operations", slice_number,
               enable_cycles[slice_number], operations[slice_number]);
    end
    $display("FIGURE bist_cycles %0d", done_exit - start_entry);

    if (status !== (32'h28 | (expected_fail == 0 ? 32'h10 : 32'h0))) begin
      fail($sformatf("STATUS reads 0x%08x after BIST", status));
    end
    if (fail_bits !== expected_fail) begin
      fail($sformatf("fail bits 0x%016x, expected 0x%016x", fail_bits, expected_fail));
    end
    for (int slice_number = 0; slice_number < 8; slice_number++) begin
      if (enable_cycles[slice_number] != ENABLE_CYCLES || operations[slice_number] != OPERATIONS) begin
        fail($sformatf("slice %0d saw the enable for %0d cycles and %0d operations, expected %0d and %0d",
                       slice_number, enable_cycles[slice_number], operations[slice_number], ENABLE_CYCLES,
                       OPERATIONS));
      end
    end
    read_register(STATUS, status);
    if (status[2] !== 1'b0 || status[3] !== 1'b1) begin
      fail($sformatf("STATUS reads 0x%08x after BIST", status));
    end

    $display("BIST_GATE PASS in %0d core cycles", cycle);
    running = 1'b0;
    $finish;
  end

endmodule
