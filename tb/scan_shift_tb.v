// Scan shift of the slice netlist, or of the tile with TILE defined. The trace
// is checked by scripts/scan_shift.py.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TILE
  localparam WIDTH = 136;
`else
  localparam WIDTH = 16;
`endif
  localparam DEPTH = 8192;

  // shift mode, both clocks from one tester source
  reg              tester_clk = 1'b0;
  reg  [WIDTH-1:0] scan_in = {WIDTH{1'b0}};
  wire [WIDTH-1:0] scan_out;

`ifdef TILE
  sssp_tile dut (
    .clk            (tester_clk),
    .rst_n          (1'b1),
    .ring_clk       (tester_clk),
    .ring_rst_n     (1'b1),
    .mem_req0_valid (),
    .mem_req0_ready (1'b0),
    .mem_req0_addr  (),
    .mem_req0_lane  (),
    .mem_req1_valid (),
    .mem_req1_ready (1'b0),
    .mem_req1_addr  (),
    .mem_req1_lane  (),
    .mem_rsp_valid  (8'd0),
    .mem_rsp_data   (512'd0),
    .term_busy      (),
    .term_done      (),
    .term_error     (),
    .ring_in_valid  (1'b0),
    .ring_in_hop    (4'd0),
    .ring_in_cmd    (2'd0),
    .ring_in_addr   (16'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_hop   (),
    .ring_out_cmd   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  sssp_slice dut (
    .clk                  (tester_clk),
    .rst_n                (1'b1),
    .slice_id             (3'd0),
    .mem_req_valid        (),
    .mem_req_addr         (),
    .mem_req_credit       (1'b0),
    .mem_rsp_valid        (1'b0),
    .mem_rsp_data         (64'd0),
    .xbar_out_valid       (),
    .xbar_out_vertex      (),
    .xbar_out_distance    (),
    .xbar_out_credit      (1'b0),
    .xbar_in_valid        (1'b0),
    .xbar_in_vertex       (12'd0),
    .xbar_in_distance     (32'd0),
    .xbar_in_credit       (),
    .bucket_cmd_valid     (1'b0),
    .bucket_cmd           (2'd0),
    .bucket_index         (32'd0),
    .bucket_source        (12'd0),
    .bucket_delta_log2    (5'd0),
    .bucket_row_base      (27'd0),
    .bucket_edge_base     (27'd0),
    .bucket_idle          (),
    .bucket_pending_valid (),
    .bucket_pending       (),
    .bucket_relax         (),
    .bucket_error         (),
    .ring_in_valid        (1'b0),
    .ring_in_cmd          (2'd0),
    .ring_in_addr         (16'd0),
    .ring_in_data         (32'd0),
    .ring_out_valid       (),
    .ring_out_cmd         (),
    .ring_out_addr        (),
    .ring_out_data        (),
    .bist_enable          (1'b0),
    .bist_valid           (1'b0),
    .bist_write           (1'b0),
    .bist_addr            (8'd0),
    .bist_invert          (1'b0),
    .bist_checker         (1'b0),
    .bist_clear           (1'b0),
    .bist_fail            (),
    .scan_en              (1'b1),
    .test_mode            (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );
`endif

  reg [WIDTH-1:0] pattern [0:DEPTH-1];
  reg [8*512-1:0] pattern_file;
  reg [8*512-1:0] trace_file;
  integer         cycles;
  integer         cycle;
  integer         trace;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)
        || cycles > DEPTH) begin
      $display("SCANSHIFT: give +pattern, +trace and +cycles (at most %0d)", DEPTH);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    // 10 ns cycle, rising edge at 5 ns, scan_out sampled and scan_in driven at 2.5 ns
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #2.5;
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      #2.5 tester_clk = 1'b1;
      #5 tester_clk = 1'b0;
    end

    $fclose(trace);
    $display("SCANSHIFT: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
