// Four-state reset check of the tile netlist converted from the RTL
`timescale 1ns / 100fs

module reset_xcheck_tb;

  localparam CORE_RESET_CYCLES = 256;
  localparam RING_RESET_CYCLES = 4;
  localparam CHECK_CYCLES = 400;
  localparam REPORT_LIMIT = 20;

  // clocks, asynchronous to each other
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.5555 clk = !clk;

  initial begin
    #1.3;
    forever #5 ring_clk = !ring_clk;
  end

  // Inputs idle. Every data field is X while its valid is low, so an X that
  // leaks from a payload into a decision shows up at the outputs.
  reg         rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         mem_req0_ready = 1'b1;
  reg         mem_req1_ready = 1'b1;
  reg [7:0]   mem_rsp_valid = 8'h00;
  reg [511:0] mem_rsp_data = {512{1'bx}};
  reg         ring_in_valid = 1'b0;
  reg [3:0]   ring_in_hop = 4'bx;
  reg [1:0]   ring_in_cmd = 2'bx;
  reg [15:0]  ring_in_addr = 16'bx;
  reg [31:0]  ring_in_data = 32'bx;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg [135:0] scan_in = {136{1'bx}};

  wire         mem_req0_valid;
  wire [26:0]  mem_req0_addr;
  wire [2:0]   mem_req0_lane;
  wire         mem_req1_valid;
  wire [26:0]  mem_req1_addr;
  wire [2:0]   mem_req1_lane;
  wire         term_busy;
  wire         term_done;
  wire         term_error;
  wire         ring_out_valid;
  wire [3:0]   ring_out_hop;
  wire [1:0]   ring_out_cmd;
  wire [15:0]  ring_out_addr;
  wire [31:0]  ring_out_data;
  wire [135:0] scan_out;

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

  // reporting
  integer unknowns = 0;
  integer core_checks = 0;
  integer ring_checks = 0;

  task report;
    input [8*24-1:0] name;
    input integer    slice;
    input [63:0]     value;
    begin
      unknowns = unknowns + 1;
      if (unknowns <= REPORT_LIMIT) begin
        if (slice < 0)
          $display("XCHECK: %0.3f ns tile %0s = %0h", $realtime, name, value);
        else
          $display("XCHECK: %0.3f ns slice %0d %0s = %0h", $realtime, slice, name, value);
      end
    end
  endtask

  task check_control;
    input [8*24-1:0] name;
    input integer    slice;
    input [63:0]     value;
    begin
      if (^value === 1'bx)
        report(name, slice, value);
    end
  endtask

  task check_payload;
    input [8*24-1:0] name;
    input integer    slice;
    input            valid;
    input [63:0]     value;
    begin
      if (valid === 1'b1 && ^value === 1'bx)
        report(name, slice, value);
    end
  endtask

  // The slice ports are read on the tile nets that they drive.
  task check_core_side;
    integer k;
    begin
      check_control("mem_req0_valid", -1, mem_req0_valid);
      check_control("mem_req1_valid", -1, mem_req1_valid);
      check_control("term_busy", -1, term_busy);
      check_control("term_done", -1, term_done);
      check_control("term_error", -1, term_error);
      check_payload("mem_req0_addr/lane", -1, mem_req0_valid, {mem_req0_addr, mem_req0_lane});
      check_payload("mem_req1_addr/lane", -1, mem_req1_valid, {mem_req1_addr, mem_req1_lane});

      for (k = 0; k < 8; k = k + 1) begin
        check_control("mem_req_valid", k, dut.slice_req_valid[k]);
        check_control("xbar_out_valid", k, dut.xbar_out_valid[k]);
        check_control("xbar_in_credit", k, dut.xbar_in_credit[k]);
        check_control("bucket_idle", k, dut.slice_idle[k]);
        check_control("bucket_pending_valid", k, dut.slice_pending_valid[k]);
        check_control("bucket_relax", k, dut.slice_relax[2*k +: 2]);
        check_control("bucket_error", k, dut.slice_error[3*k +: 3]);
        check_control("ring_out_valid", k, dut.chain_valid[k+1]);
        check_control("ring_out_cmd", k, dut.chain_cmd[2*(k+1) +: 2]);
        check_control("bist_fail", k, dut.bist_fail[8*k +: 8]);
        check_payload("mem_req_addr", k, dut.slice_req_valid[k], dut.slice_req_addr[27*k +: 27]);
        check_payload("xbar_out_vertex/distance", k, dut.xbar_out_valid[k],
                      {dut.xbar_out_vertex[15*k +: 15], dut.xbar_out_distance[32*k +: 32]});
        check_payload("bucket_pending", k, dut.slice_pending_valid[k], dut.slice_pending[32*k +: 32]);
        check_payload("ring_out_addr/data", k, dut.chain_valid[k+1],
                      {dut.chain_addr[16*(k+1) +: 16], dut.chain_data[32*(k+1) +: 32]});
      end
      core_checks = core_checks + 1;
    end
  endtask

  task check_ring_side;
    begin
      check_control("ring_out_valid", -1, ring_out_valid);
      check_control("ring_out_hop", -1, ring_out_hop);
      check_control("ring_out_cmd", -1, ring_out_cmd);
      check_payload("ring_out_addr/data", -1, ring_out_valid, {ring_out_addr, ring_out_data});
      ring_checks = ring_checks + 1;
    end
  endtask

  // Both resets start asserted and are held for their minimum lengths. The
  // checks sample at the falling edge, from the last reset cycle onwards.
  reg ring_released = 1'b0;

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_released)
      check_ring_side;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      check_core_side;
      @(negedge clk);
    end
    $display("XCHECK: %0d core cycles and %0d ring cycles checked, %0d unknown values",
             core_checks, ring_checks, unknowns);
    if (unknowns == 0)
      $display("XCHECK: done, all known");
    else
      $display("XCHECK: done, unknown values found");
    $finish;
  end

endmodule
