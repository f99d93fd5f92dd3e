// Ring reset release with each synchronizer on ring_rst_n resolving late
`timescale 1ns / 100fs

module ring_release_tb;

  localparam CORE_RESET_CYCLES = 256;
  localparam RING_RESET_CYCLES = 4;
  localparam RESPONSE_CYCLES = 24;
  localparam [1:0] CMD_READ = 2'd0;
  localparam [1:0] CMD_OK = 2'd2;

  // clocks, asynchronous to each other
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.5555 clk = !clk;

  initial begin
    #1.3;
    forever #5 ring_clk = !ring_clk;
  end

  reg         rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         mem_req0_ready = 1'b1;
  reg         mem_req1_ready = 1'b1;
  reg [7:0]   mem_rsp_valid = 8'h00;
  reg [511:0] mem_rsp_data = 512'd0;
  reg         ring_in_valid = 1'b0;
  reg [3:0]   ring_in_hop = 4'd0;
  reg [1:0]   ring_in_cmd = 2'd0;
  reg [15:0]  ring_in_addr = 16'd0;
  reg [31:0]  ring_in_data = 32'd0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg [135:0] scan_in = 136'd0;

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

  // Flops on ring_rst_n, written from the netlist by scripts/ring_release.sh.
  // Each one that takes a value other than its reset value at its first edge
  // after the release is forced back to the reset value until just before
  // its next edge when its bit of late is set. That is the metastable
  // resolution that leaves reset one edge late.
  `include "ring_flops.vh"

  // requests
  function [15:0] address;
    input integer number;
    begin
      case (number)
        1: address = 16'h0002;
        2: address = 16'h0003;
        default: address = 16'h0001;
      endcase
    end
  endfunction

  task drive;
    input integer number;
    begin
      ring_in_valid = (number >= 1 && number <= 3);
      ring_in_hop = 4'd0;
      ring_in_cmd = CMD_READ;
      ring_in_addr = ring_in_valid ? address(number) : 16'd0;
      ring_in_data = 32'd0;
    end
  endtask

  // ring_out monitor
  reg        watching = 1'b0;
  integer    responses = 0;
  reg [1:0]  response_cmd;
  reg [3:0]  response_hop;
  reg [15:0] response_addr;

  always @(negedge ring_clk) begin
    if (watching && ring_out_valid !== 1'b0) begin
      responses = responses + 1;
      if (responses == 1) begin
        response_cmd = ring_out_cmd;
        response_hop = ring_out_hop;
        response_addr = ring_out_addr;
      end
      $display("RING RELEASE:   ring_out valid %b hop %h cmd %h addr %h",
               ring_out_valid, ring_out_hop, ring_out_cmd, ring_out_addr);
    end
  end

  // one ring reset
  // The release falls 0.2 ns ahead of ring edge E. A flop that takes it on
  // time counts E as its first edge after release, and a late one E+1. The
  // three requests go to the first three edges of the ring side's own count.
  integer releases = 0;
  integer failures = 0;

  task ring_reset;
    input [FLOPS-1:0] late_flops;
    integer first;
    integer offset;
    integer index;
    begin
      @(posedge ring_clk);
      #3.1 ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);

      first = late_flops[RING_SIDE] ? 1 : 0;
      @(negedge ring_clk);
      drive(1 - first);
      #4.8;
      late = late_flops;
      moved = {FLOPS{1'b0}};
      armed = {FLOPS{1'b1}};
      responses = 0;
      watching = 1'b1;
      ring_rst_n = 1'b1;

      $write("RING RELEASE: late");
      if (late_flops == 0)
        $write(" none");
      for (index = 0; index < FLOPS; index = index + 1)
        if (late_flops[index])
          $write(" %0s", flop_name(index));
      $display("");

      for (offset = 1; offset <= 3; offset = offset + 1) begin
        @(negedge ring_clk);
        drive(offset - first + 1);
      end
      @(negedge ring_clk);
      drive(0);
      repeat (RESPONSE_CYCLES) @(negedge ring_clk);
      watching = 1'b0;

      releases = releases + 1;
      if (responses == 1 && response_cmd == CMD_OK && response_hop == 4'd0
          && response_addr == address(3)) begin
        $display("RING RELEASE:   requests 1 and 2 dropped, request 3 served");
      end else begin
        failures = failures + 1;
        if (responses >= 1 && response_cmd != CMD_OK && response_addr == address(3))
          $display("RING RELEASE:   FAIL request 3 answered with an error");
        else
          $display("RING RELEASE:   FAIL %0d responses, expected one OK for request 3", responses);
      end
    end
  endtask

  // sequence
  integer candidates [0:FLOPS-1];
  integer candidate_count;
  integer combination;
  integer index;
  reg [FLOPS-1:0] late_flops;

  initial begin
    #2000000;
    $display("RING RELEASE: watchdog expired");
    $finish;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    // Every flop on time first. Those that move at their first edge had a D
    // other than their reset value at the release.
    ring_reset({FLOPS{1'b0}});
    candidate_count = 0;
    for (index = 0; index < FLOPS; index = index + 1) begin
      if (moved[index]) begin
        candidates[candidate_count] = index;
        candidate_count = candidate_count + 1;
        $display("RING RELEASE: %0s takes the release with D at %b", flop_name(index), !reset_value(index));
      end
    end
    if (!moved[RING_SIDE]) begin
      $display("RING RELEASE: FAIL %0s did not take the release", flop_name(RING_SIDE));
      failures = failures + 1;
    end

    // every combination of late flops
    for (combination = 1; combination < (1 << candidate_count); combination = combination + 1) begin
      late_flops = {FLOPS{1'b0}};
      for (index = 0; index < candidate_count; index = index + 1)
        if (combination[index])
          late_flops[candidates[index]] = 1'b1;
      ring_reset(late_flops);
    end

    $display("RING RELEASE: done, %0d releases, %0d failed", releases, failures);
    $finish;
  end

endmodule
