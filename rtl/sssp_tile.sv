// Soldotna-SSSP tile: eight slices around the crossbar, the memory ports,
// the bucket control, the BIST sequencer and the register ring head.
module sssp_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  output logic         mem_req0_valid,
  input  logic         mem_req0_ready,
  output logic [26:0]  mem_req0_addr,
  output logic [2:0]   mem_req0_lane,
  output logic         mem_req1_valid,
  input  logic         mem_req1_ready,
  output logic [26:0]  mem_req1_addr,
  output logic [2:0]   mem_req1_lane,
  input  logic [7:0]   mem_rsp_valid,
  input  logic [511:0] mem_rsp_data,

  output logic         term_busy,
  output logic         term_done,
  output logic         term_error,

  input  logic         ring_in_valid,
  input  logic [3:0]   ring_in_hop,
  input  logic [1:0]   ring_in_cmd,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [3:0]   ring_out_hop,
  output logic [1:0]   ring_out_cmd,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [135:0] scan_in,
  output logic [135:0] scan_out
);

  // resets
  logic core_sync_n;
  logic core_rst_n;
  logic ring_side_rst_n;
  logic ring_core_rst_n;
  logic [7:0] slice_rst_n;

  sssp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  sssp_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_side_rst_n)
  );

  sssp_reset_sync u_ring_core_reset (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_core_rst_n)
  );

  // Kept apart from the per-slice copies below, which synthesis would
  // otherwise merge it with, leaving one slice's copy to drive the whole top.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  // one reset register per slice, placed at the slice
  for (genvar k = 0; k < 8; k++) begin : g_slice_reset
    logic reset_reg;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_sync_n) begin
        reset_reg <= 1'b0;
      end else begin
        reset_reg <= 1'b1;
      end
    end

    assign slice_rst_n[k] = reset_reg;
  end

  // slice side signals
  logic [7:0]       slice_req_valid;
  logic [7:0][26:0] slice_req_addr;
  logic [7:0]       slice_req_credit;
  logic [7:0]       slice_rsp_valid;
  logic [7:0][63:0] slice_rsp_data;

  logic [7:0]       xbar_out_valid;
  logic [7:0][14:0] xbar_out_vertex;
  logic [7:0][31:0] xbar_out_distance;
  logic [7:0]       xbar_out_credit;
  logic [7:0]       xbar_in_valid;
  logic [7:0][11:0] xbar_in_vertex;
  logic [7:0][31:0] xbar_in_distance;
  logic [7:0]       xbar_in_credit;

  logic [7:0]       cmd_valid;
  logic [1:0]       cmd;
  logic [31:0]      cmd_index;
  logic [11:0]      cmd_source;
  logic [4:0]       cfg_delta_log2;
  logic [26:0]      cfg_row_base;
  logic [26:0]      cfg_edge_base;
  logic [7:0]       slice_idle;
  logic [7:0]       slice_pending_valid;
  logic [7:0][31:0] slice_pending;
  logic [7:0][1:0]  slice_relax;
  logic [7:0][2:0]  slice_error;

  logic [8:0]       chain_valid;
  logic [8:0][1:0]  chain_cmd;
  logic [8:0][15:0] chain_addr;
  logic [8:0][31:0] chain_data;

  logic [7:0]       bist_enable;
  logic             bist_valid;
  logic             bist_write;
  logic [7:0]       bist_addr;
  logic             bist_invert;
  logic             bist_checker;
  logic             bist_clear;
  logic [63:0]      bist_fail;

  // slices
  for (genvar k = 0; k < 8; k++) begin : g_slice
    sssp_slice u_slice (
      .clk                  (clk),
      .rst_n                (slice_rst_n[k]),
      .slice_id             (3'(k)),
      .mem_req_valid        (slice_req_valid[k]),
      .mem_req_addr         (slice_req_addr[k]),
      .mem_req_credit       (slice_req_credit[k]),
      .mem_rsp_valid        (slice_rsp_valid[k]),
      .mem_rsp_data         (slice_rsp_data[k]),
      .xbar_out_valid       (xbar_out_valid[k]),
      .xbar_out_vertex      (xbar_out_vertex[k]),
      .xbar_out_distance    (xbar_out_distance[k]),
      .xbar_out_credit      (xbar_out_credit[k]),
      .xbar_in_valid        (xbar_in_valid[k]),
      .xbar_in_vertex       (xbar_in_vertex[k]),
      .xbar_in_distance     (xbar_in_distance[k]),
      .xbar_in_credit       (xbar_in_credit[k]),
      .bucket_cmd_valid     (cmd_valid[k]),
      .bucket_cmd           (cmd),
      .bucket_index         (cmd_index),
      .bucket_source        (cmd_source),
      .bucket_delta_log2    (cfg_delta_log2),
      .bucket_row_base      (cfg_row_base),
      .bucket_edge_base     (cfg_edge_base),
      .bucket_idle          (slice_idle[k]),
      .bucket_pending_valid (slice_pending_valid[k]),
      .bucket_pending       (slice_pending[k]),
      .bucket_relax         (slice_relax[k]),
      .bucket_error         (slice_error[k]),
      .ring_in_valid        (chain_valid[k]),
      .ring_in_cmd          (chain_cmd[k]),
      .ring_in_addr         (chain_addr[k]),
      .ring_in_data         (chain_data[k]),
      .ring_out_valid       (chain_valid[k+1]),
      .ring_out_cmd         (chain_cmd[k+1]),
      .ring_out_addr        (chain_addr[k+1]),
      .ring_out_data        (chain_data[k+1]),
      .bist_enable          (bist_enable[k]),
      .bist_valid           (bist_valid),
      .bist_write           (bist_write),
      .bist_addr            (bist_addr),
      .bist_invert          (bist_invert),
      .bist_checker         (bist_checker),
      .bist_clear           (bist_clear),
      .bist_fail            (bist_fail[8*k +: 8]),
      .scan_en              (scan_en),
      .test_mode            (test_mode),
      .scan_in              (scan_in[16*k +: 16]),
      .scan_out             (scan_out[16*k +: 16])
    );
  end

  // The top's own chains are stitched by the flow.
  logic [7:0]  unused_scan_in;
  logic [15:0] unused_return_addr;

  assign scan_out[135:128] = '0;
  assign unused_scan_in = scan_in[135:128];
  assign unused_return_addr = chain_addr[8];

  // memory ports
  logic mem_empty;

  sssp_mem_path u_mem_path (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request_rst_n    (core_sync_n),
    .slice_req_valid  (slice_req_valid),
    .slice_req_addr   (slice_req_addr),
    .slice_req_credit (slice_req_credit),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_data   (slice_rsp_data),
    .mem_req0_valid   (mem_req0_valid),
    .mem_req0_ready   (mem_req0_ready),
    .mem_req0_addr    (mem_req0_addr),
    .mem_req0_lane    (mem_req0_lane),
    .mem_req1_valid   (mem_req1_valid),
    .mem_req1_ready   (mem_req1_ready),
    .mem_req1_addr    (mem_req1_addr),
    .mem_req1_lane    (mem_req1_lane),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_data     (mem_rsp_data),
    .empty            (mem_empty)
  );

  // crossbar
  logic       xbar_empty;
  logic [7:0] xbar_delivered;

  sssp_xbar u_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (xbar_out_valid),
    .in_vertex    (xbar_out_vertex),
    .in_distance  (xbar_out_distance),
    .in_credit    (xbar_out_credit),
    .out_valid    (xbar_in_valid),
    .out_vertex   (xbar_in_vertex),
    .out_distance (xbar_in_distance),
    .out_credit   (xbar_in_credit),
    .delivered    (xbar_delivered),
    .empty        (xbar_empty)
  );

  // bucket control
  logic        start;
  logic [14:0] source;
  logic [4:0]  delta_log2;
  logic [26:0] row_base;
  logic [26:0] edge_base;
  logic        run_active;
  logic        run_done;
  logic        light_phase;
  logic        heavy_phase;
  logic        quiet;
  logic [31:0] bucket;
  logic [2:0]  error;

  sssp_bucket_ctrl u_bucket_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .start               (start),
    .source              (source),
    .delta_log2          (delta_log2),
    .row_base            (row_base),
    .edge_base           (edge_base),
    .slice_idle          (slice_idle),
    .slice_pending_valid (slice_pending_valid),
    .slice_pending       (slice_pending),
    .slice_error         (slice_error),
    .xbar_empty          (xbar_empty),
    .mem_empty           (mem_empty),
    .cmd_valid           (cmd_valid),
    .cmd                 (cmd),
    .cmd_index           (cmd_index),
    .cmd_source          (cmd_source),
    .cfg_delta_log2      (cfg_delta_log2),
    .cfg_row_base        (cfg_row_base),
    .cfg_edge_base       (cfg_edge_base),
    .run_active          (run_active),
    .run_done            (run_done),
    .light_phase         (light_phase),
    .heavy_phase         (heavy_phase),
    .quiet               (quiet),
    .bucket              (bucket),
    .error               (error),
    .term_error          (term_error)
  );

  assign term_busy = run_active;
  assign term_done = run_done;

  // statistics
  logic [31:0] relax_total;
  logic [31:0] relax_peak;
  logic [31:0] run_cycles;
  logic [31:0] xbar_total;

  sssp_run_counters u_run_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (start),
    .run_active     (run_active),
    .slice_relax    (slice_relax),
    .xbar_delivered (xbar_delivered),
    .relax_total    (relax_total),
    .relax_peak     (relax_peak),
    .run_cycles     (run_cycles),
    .xbar_total     (xbar_total)
  );

  // BIST
  logic bist_start;
  logic bist_active;
  logic bist_done;
  logic bist_pass;
  logic start_lockout;

  sssp_bist_seq u_bist_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (bist_start),
    .slice_fail    (bist_fail),
    .bist_enable   (bist_enable),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_invert   (bist_invert),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .active        (bist_active),
    .done          (bist_done),
    .pass          (bist_pass),
    .start_lockout (start_lockout)
  );

  // register ring
  // The req, ack and core-state synchronizers take the ring reset straight
  // from the pin. At every release of that reset their inputs equal their
  // reset values (req and ack 0, the core state 1 while the core runs), so
  // the release needs no synchronizing of its own.
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_data;
  logic        ack;
  logic        resp_error;
  logic [31:0] resp_data;

  sssp_ring_head u_ring_head (
    .ring_clk       (ring_clk),
    .rst_n          (ring_side_rst_n),
    .sync_rst_n     (ring_rst_n),
    .core_rst_n     (core_rst_n),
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
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack            (ack),
    .resp_error     (resp_error),
    .resp_data      (resp_data)
  );

  sssp_ring_core u_ring_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_rst_n        (ring_core_rst_n),
    .sync_rst_n        (ring_rst_n),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_data          (req_data),
    .ack               (ack),
    .resp_error        (resp_error),
    .resp_data         (resp_data),
    .core_ring_valid   (chain_valid[0]),
    .core_ring_cmd     (chain_cmd[0]),
    .core_ring_addr    (chain_addr[0]),
    .core_ring_data    (chain_data[0]),
    .core_return_valid (chain_valid[8]),
    .core_return_cmd   (chain_cmd[8]),
    .core_return_data  (chain_data[8]),
    .start             (start),
    .bist_start        (bist_start),
    .source            (source),
    .delta_log2        (delta_log2),
    .row_base          (row_base),
    .edge_base         (edge_base),
    .run_active        (run_active),
    .run_done          (run_done),
    .bist_active       (bist_active),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .start_lockout     (start_lockout),
    .quiet             (quiet),
    .light_phase       (light_phase),
    .heavy_phase       (heavy_phase),
    .bucket            (bucket),
    .error             (error),
    .bist_fail         (bist_fail),
    .relax_total       (relax_total),
    .relax_peak        (relax_peak),
    .run_cycles        (run_cycles),
    .xbar_total        (xbar_total)
  );

endmodule
