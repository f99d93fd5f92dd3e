// Slice partition: 4,096 vertices with their distance banks, bucket lists and edge
// staging, built from the bucket, fetch and update units and eight SRAM wrappers.
// Every port passes through one register. Remote updates wait in the landing FIFO,
// which is bypassed when empty, and SOURCE enters the update unit on the same input.
module sssp_slice #(
  parameter int RELAX_QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,
  output logic        mem_req_valid,
  output logic [26:0] mem_req_addr,
  input  logic        mem_req_credit,
  input  logic        mem_rsp_valid,
  input  logic [63:0] mem_rsp_data,
  output logic        xbar_out_valid,
  output logic [14:0] xbar_out_vertex,
  output logic [31:0] xbar_out_distance,
  input  logic        xbar_out_credit,
  input  logic        xbar_in_valid,
  input  logic [11:0] xbar_in_vertex,
  input  logic [31:0] xbar_in_distance,
  output logic        xbar_in_credit,
  input  logic        bucket_cmd_valid,
  input  logic [1:0]  bucket_cmd,
  input  logic [31:0] bucket_index,
  input  logic [11:0] bucket_source,
  input  logic [4:0]  bucket_delta_log2,
  input  logic [26:0] bucket_row_base,
  input  logic [26:0] bucket_edge_base,
  output logic        bucket_idle,
  output logic        bucket_pending_valid,
  output logic [31:0] bucket_pending,
  output logic [1:0]  bucket_relax,
  output logic [2:0]  bucket_error,
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_cmd,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_cmd,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam logic [1:0] CMD_CLEAR = 2'd0;
  localparam logic [1:0] CMD_SOURCE = 2'd1;
  localparam logic [1:0] CMD_LIGHT = 2'd2;

  // reset distribution
  // The reset pin is registered, then copied once per unit, so each unit's
  // reset tree starts from a flop with a whole cycle to reach its registers.
  logic reset_pin_n;
  logic local_rst_n;
  logic update_rst_n;
  logic bucket_rst_n;
  logic fetch_rst_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    local_rst_n <= reset_pin_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    update_rst_n <= reset_pin_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bucket_rst_n <= reset_pin_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fetch_rst_n <= reset_pin_n;
  end

  // Scan chains are stitched by the flow. test_mode is static and, unlike the other
  // inputs, goes straight to the SRAM bypass muxes without a pin register.
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // static configuration
  logic [2:0]  slice_id_q;
  logic [4:0]  delta_log2_q;
  logic [26:0] row_base_q;
  logic [26:0] edge_base_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      slice_id_q   <= '0;
      delta_log2_q <= '0;
      row_base_q   <= '0;
      edge_base_q  <= '0;
    end else begin
      slice_id_q   <= slice_id;
      delta_log2_q <= bucket_delta_log2;
      row_base_q   <= bucket_row_base;
      edge_base_q  <= bucket_edge_base;
    end
  end

  // command input register
  logic        cmd_valid_q;
  logic [1:0]  cmd_q;
  logic [31:0] cmd_index_q;
  logic [11:0] source_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_q       <= '0;
      cmd_index_q <= '0;
      source_q    <= '0;
    end else begin
      cmd_valid_q <= bucket_cmd_valid;
      cmd_q       <= bucket_cmd;
      cmd_index_q <= bucket_index;
      source_q    <= bucket_source;
    end
  end

  logic clear_command;
  logic source_command;

  assign clear_command  = cmd_valid_q && cmd_q == CMD_CLEAR;
  assign source_command = cmd_valid_q && cmd_q == CMD_SOURCE;

  // memory port pin registers
  logic        fetch_mem_req_valid;
  logic [26:0] fetch_mem_req_addr;
  logic        mem_req_credit_q;
  logic        mem_rsp_valid_q;
  logic [63:0] mem_rsp_data_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      mem_req_valid    <= 1'b0;
      mem_req_addr     <= '0;
      mem_req_credit_q <= 1'b0;
      mem_rsp_valid_q  <= 1'b0;
      mem_rsp_data_q   <= '0;
    end else begin
      mem_req_valid    <= fetch_mem_req_valid;
      mem_req_addr     <= fetch_mem_req_addr;
      mem_req_credit_q <= mem_req_credit;
      mem_rsp_valid_q  <= mem_rsp_valid;
      mem_rsp_data_q   <= mem_rsp_data;
    end
  end

  // crossbar pin registers
  logic        fetch_xbar_out_valid;
  logic [14:0] fetch_xbar_out_vertex;
  logic [31:0] fetch_xbar_out_distance;
  logic        xbar_out_credit_q;
  logic        xbar_in_valid_q;
  logic [11:0] xbar_in_vertex_q;
  logic [31:0] xbar_in_distance_q;
  logic        landing_credit;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      xbar_out_valid     <= 1'b0;
      xbar_out_vertex    <= '0;
      xbar_out_distance  <= '0;
      xbar_out_credit_q  <= 1'b0;
      xbar_in_valid_q    <= 1'b0;
      xbar_in_vertex_q   <= '0;
      xbar_in_distance_q <= '0;
      xbar_in_credit     <= 1'b0;
    end else begin
      xbar_out_valid     <= fetch_xbar_out_valid;
      xbar_out_vertex    <= fetch_xbar_out_vertex;
      xbar_out_distance  <= fetch_xbar_out_distance;
      xbar_out_credit_q  <= xbar_out_credit;
      xbar_in_valid_q    <= xbar_in_valid;
      xbar_in_vertex_q   <= xbar_in_vertex;
      xbar_in_distance_q <= xbar_in_distance;
      xbar_in_credit     <= landing_credit;
    end
  end

  // landing FIFO and source injection
  logic        land_valid;
  logic        land_ready;
  logic [11:0] land_vertex;
  logic [31:0] land_distance;
  logic        source_hold;
  logic        source_now;
  logic        landing_empty;
  logic        landing_full;
  logic [43:0] landing_head;
  logic        landing_push;
  logic        landing_pop;
  logic        landing_bypass;
  logic [3:0]  landing_count_unused;

  sssp_fifo #(
    .WIDTH (44),
    .DEPTH (8)
  ) u_landing (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .push      (landing_push),
    .push_data ({xbar_in_vertex_q, xbar_in_distance_q}),
    .pop       (landing_pop),
    .head      (landing_head),
    .empty     (landing_empty),
    .full      (landing_full),
    .count     (landing_count_unused)
  );

  // SOURCE goes first. It is held if the update unit cannot take it at once.
  assign source_now     = source_command || source_hold;
  assign landing_bypass = !source_now && landing_empty && xbar_in_valid_q;
  assign landing_pop    = !source_now && !landing_empty && land_ready;
  assign landing_push   = xbar_in_valid_q && !(landing_bypass && land_ready);
  assign landing_credit = land_ready && (landing_bypass || (!source_now && !landing_empty));

  always_comb begin
    if (source_now) begin
      land_vertex   = source_q;
      land_distance = '0;
    end else if (!landing_empty) begin
      land_vertex   = landing_head[43:32];
      land_distance = landing_head[31:0];
    end else begin
      land_vertex   = xbar_in_vertex_q;
      land_distance = xbar_in_distance_q;
    end
  end

  assign land_valid = source_now || !landing_empty || xbar_in_valid_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      source_hold <= 1'b0;
    end else begin
      source_hold <= source_now && !land_ready;
    end
  end

  // unit interconnect
  logic [1:0]         lane_valid;
  logic [1:0]         lane_ready;
  logic [1:0][11:0]   lane_vertex;
  logic [1:0][31:0]   lane_distance;
  logic               update_rd_valid;
  logic               update_rd_ready;
  logic [11:0]        update_rd_vertex;
  logic               update_rd_tag;
  logic               update_rd_rvalid;
  logic               update_rd_rtag;
  logic [31:0]        update_rd_distance;
  logic               scan_rd_valid;
  logic               scan_rd_ready;
  logic [7:0]         scan_rd_word;
  logic               scan_rd_rvalid;
  logic [511:0]       scan_rd_data;
  logic [3:0]         append_valid;
  logic [3:0][11:0]   append_vertex;
  logic [3:0][31:0]   append_distance;
  logic               update_busy;
  logic               pop_valid;
  logic               pop_ready;
  logic [11:0]        pop_vertex;
  logic [31:0]        pop_distance;
  logic               pop_heavy;
  logic               bucket_rd_valid;
  logic [11:0]        bucket_rd_vertex;
  logic               bucket_rd_tag;
  logic               downstream_busy;
  logic               unit_idle;
  logic               unit_pending_valid;
  logic [31:0]        unit_pending;
  logic               unit_rescan;
  logic [31:0]        unit_drops;
  logic [1:0]         fetch_relax;
  logic               fetch_error_sum;
  logic               fetch_error_dest;
  logic               fetch_error_orphan;
  logic               fetch_busy;
  logic               ring_rd_valid;
  logic               ring_rd_ready;
  logic [11:0]        ring_rd_vertex;
  logic               ring_error_clear;

  // SRAM wrapper sides
  logic [3:0]         bank_ce;
  logic [3:0]         bank_we;
  logic [3:0][7:0]    bank_addr;
  logic [3:0][127:0]  bank_wdata;
  logic [3:0][127:0]  bank_rdata;
  logic [2:0]         list_ce;
  logic [2:0]         list_we;
  logic [2:0][7:0]    list_addr;
  logic [2:0][63:0]   list_wdata;
  logic [2:0][63:0]   list_rdata;
  logic               stage_wen;
  logic [6:0]         stage_waddr;
  logic [63:0]        stage_wdata;
  logic               stage_ren;
  logic [6:0]         stage_raddr;
  logic [63:0]        stage_rdata;

  // Distance reads: the bucket unit goes first and the ring node uses tag 1.
  assign update_rd_valid  = bucket_rd_valid || ring_rd_valid;
  assign update_rd_vertex = bucket_rd_valid ? bucket_rd_vertex : ring_rd_vertex;
  assign update_rd_tag    = bucket_rd_valid ? bucket_rd_tag : 1'b1;
  assign ring_rd_ready    = update_rd_ready && !bucket_rd_valid;

  // Anything that still holds an update, request or beat on its way keeps the
  // bucket unit from reporting idle.
  assign downstream_busy = fetch_busy
                        || update_busy
                        || source_now
                        || xbar_in_valid_q
                        || !landing_empty
                        || xbar_out_valid
                        || mem_req_valid
                        || mem_rsp_valid_q;

  sssp_update #(
    .RELAX_QUEUE_DEPTH (RELAX_QUEUE_DEPTH)
  ) u_update (
    .clk             (clk),
    .rst_n           (update_rst_n),
    .cmd_valid       (cmd_valid_q),
    .cmd             (cmd_q),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_vertex     (lane_vertex),
    .lane_distance   (lane_distance),
    .land_valid      (land_valid),
    .land_ready      (land_ready),
    .land_vertex     (land_vertex),
    .land_distance   (land_distance),
    .pop_rd_valid    (update_rd_valid),
    .pop_rd_ready    (update_rd_ready),
    .pop_rd_vertex   (update_rd_vertex),
    .pop_rd_tag      (update_rd_tag),
    .pop_rd_rvalid   (update_rd_rvalid),
    .pop_rd_rtag     (update_rd_rtag),
    .pop_rd_distance (update_rd_distance),
    .scan_rd_valid   (scan_rd_valid),
    .scan_rd_ready   (scan_rd_ready),
    .scan_rd_word    (scan_rd_word),
    .scan_rd_rvalid  (scan_rd_rvalid),
    .scan_rd_data    (scan_rd_data),
    .append_valid    (append_valid),
    .append_vertex   (append_vertex),
    .append_distance (append_distance),
    .busy            (update_busy),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata)
  );

  sssp_bucket u_bucket (
    .clk             (clk),
    .rst_n           (bucket_rst_n),
    .cmd_valid       (cmd_valid_q),
    .cmd             (cmd_q),
    .cmd_index       (cmd_index_q),
    .delta_log2      (delta_log2_q),
    .append_valid    (append_valid),
    .append_vertex   (append_vertex),
    .append_distance (append_distance),
    .pop_valid       (pop_valid),
    .pop_ready       (pop_ready),
    .pop_vertex      (pop_vertex),
    .pop_distance    (pop_distance),
    .pop_heavy       (pop_heavy),
    .pop_rd_valid    (bucket_rd_valid),
    .pop_rd_ready    (update_rd_ready),
    .pop_rd_vertex   (bucket_rd_vertex),
    .pop_rd_tag      (bucket_rd_tag),
    .pop_rd_rvalid   (update_rd_rvalid),
    .pop_rd_rtag     (update_rd_rtag),
    .pop_rd_distance (update_rd_distance),
    .scan_rd_valid   (scan_rd_valid),
    .scan_rd_ready   (scan_rd_ready),
    .scan_rd_word    (scan_rd_word),
    .scan_rd_rvalid  (scan_rd_rvalid),
    .scan_rd_data    (scan_rd_data),
    .downstream_busy (downstream_busy),
    .idle            (unit_idle),
    .pending_valid   (unit_pending_valid),
    .pending         (unit_pending),
    .rescan          (unit_rescan),
    .drops           (unit_drops),
    .list_ce         (list_ce),
    .list_we         (list_we),
    .list_addr       (list_addr),
    .list_wdata      (list_wdata),
    .list_rdata      (list_rdata)
  );

  sssp_fetch u_fetch (
    .clk               (clk),
    .rst_n             (fetch_rst_n),
    .cmd_valid         (cmd_valid_q),
    .cmd               (cmd_q),
    .slice_id          (slice_id_q),
    .delta_log2        (delta_log2_q),
    .row_base          (row_base_q),
    .edge_base         (edge_base_q),
    .pop_valid         (pop_valid),
    .pop_ready         (pop_ready),
    .pop_vertex        (pop_vertex),
    .pop_distance      (pop_distance),
    .pop_heavy         (pop_heavy),
    .mem_req_valid     (fetch_mem_req_valid),
    .mem_req_addr      (fetch_mem_req_addr),
    .mem_req_credit    (mem_req_credit_q),
    .mem_rsp_valid     (mem_rsp_valid_q),
    .mem_rsp_data      (mem_rsp_data_q),
    .lane_valid        (lane_valid),
    .lane_ready        (lane_ready),
    .lane_vertex       (lane_vertex),
    .lane_distance     (lane_distance),
    .xbar_out_valid    (fetch_xbar_out_valid),
    .xbar_out_vertex   (fetch_xbar_out_vertex),
    .xbar_out_distance (fetch_xbar_out_distance),
    .xbar_out_credit   (xbar_out_credit_q),
    .relax             (fetch_relax),
    .error_sum         (fetch_error_sum),
    .error_dest        (fetch_error_dest),
    .error_orphan      (fetch_error_orphan),
    .busy              (fetch_busy),
    .stage_wen         (stage_wen),
    .stage_waddr       (stage_waddr),
    .stage_wdata       (stage_wdata),
    .stage_ren         (stage_ren),
    .stage_raddr       (stage_raddr),
    .stage_rdata       (stage_rdata)
  );

  // bucket control pin registers
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bucket_idle          <= 1'b0;
      bucket_pending_valid <= 1'b0;
      bucket_pending       <= '0;
      bucket_relax         <= '0;
    end else begin
      bucket_idle          <= unit_idle;
      bucket_pending_valid <= unit_pending_valid;
      bucket_pending       <= unit_pending;
      bucket_relax         <= fetch_relax;
    end
  end

  // sticky errors and relaxation count
  logic        error_clear;
  logic [31:0] relax_count;

  assign error_clear = clear_command || ring_error_clear;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bucket_error <= '0;
      relax_count  <= '0;
    end else begin
      bucket_error <= (error_clear ? 3'd0 : bucket_error) | {fetch_error_orphan, fetch_error_dest, fetch_error_sum};
      relax_count  <= clear_command ? 32'd0 : relax_count + 32'(fetch_relax);
    end
  end

  sssp_slice_ring u_ring (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .slice_id       (slice_id_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .status_idle    (bucket_idle),
    .status_rescan  (unit_rescan),
    .error_bits     (bucket_error),
    .relax_count    (relax_count),
    .drop_count     (unit_drops),
    .error_clear    (ring_error_clear),
    .read_valid     (ring_rd_valid),
    .read_ready     (ring_rd_ready),
    .read_vertex    (ring_rd_vertex),
    .read_rvalid    (update_rd_rvalid && update_rd_rtag),
    .read_distance  (update_rd_distance)
  );

  // BIST pin registers. The enable has a two-cycle path to the wrappers and must
  // stay a single flop under this name.
  logic       bist_enable_q;
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_addr_q;
  logic       bist_invert_q;
  logic       bist_checker_q;
  logic       bist_clear_q;
  logic [7:0] macro_fail;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_enable_q  <= 1'b0;
      bist_valid_q   <= 1'b0;
      bist_write_q   <= 1'b0;
      bist_addr_q    <= '0;
      bist_invert_q  <= 1'b0;
      bist_checker_q <= 1'b0;
      bist_clear_q   <= 1'b0;
      bist_fail      <= '0;
    end else begin
      bist_enable_q  <= bist_enable;
      bist_valid_q   <= bist_valid;
      bist_write_q   <= bist_write;
      bist_addr_q    <= bist_addr;
      bist_invert_q  <= bist_invert;
      bist_checker_q <= bist_checker;
      bist_clear_q   <= bist_clear;
      bist_fail      <= macro_fail;
    end
  end

  // distance banks
  sssp_sram_256x128 u_bank0 (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_mode    (test_mode),
    .ce           (bank_ce[0]),
    .we           (bank_we[0]),
    .addr         (bank_addr[0]),
    .wdata        (bank_wdata[0]),
    .rdata        (bank_rdata[0]),
    .bist_enable  (bist_enable_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_invert  (bist_invert_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[0])
  );

  sssp_sram_256x128 u_bank1 (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_mode    (test_mode),
    .ce           (bank_ce[1]),
    .we           (bank_we[1]),
    .addr         (bank_addr[1]),
    .wdata        (bank_wdata[1]),
    .rdata        (bank_rdata[1]),
    .bist_enable  (bist_enable_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_invert  (bist_invert_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[1])
  );

  sssp_sram_256x128 u_bank2 (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_mode    (test_mode),
    .ce           (bank_ce[2]),
    .we           (bank_we[2]),
    .addr         (bank_addr[2]),
    .wdata        (bank_wdata[2]),
    .rdata        (bank_rdata[2]),
    .bist_enable  (bist_enable_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_invert  (bist_invert_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[2])
  );

  sssp_sram_256x128 u_bank3 (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_mode    (test_mode),
    .ce           (bank_ce[3]),
    .we           (bank_we[3]),
    .addr         (bank_addr[3]),
    .wdata        (bank_wdata[3]),
    .rdata        (bank_rdata[3]),
    .bist_enable  (bist_enable_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_invert  (bist_invert_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[3])
  );

  // lists L0, L1 and the settled list L2
  sssp_sram_256x64 u_list0 (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_mode    (test_mode),
    .ce           (list_ce[0]),
    .we           (list_we[0]),
    .addr         (list_addr[0]),
    .wdata        (list_wdata[0]),
    .rdata        (list_rdata[0]),
    .bist_enable  (bist_enable_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_invert  (bist_invert_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[4])
  );

  sssp_sram_256x64 u_list1 (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_mode    (test_mode),
    .ce           (list_ce[1]),
    .we           (list_we[1]),
    .addr         (list_addr[1]),
    .wdata        (list_wdata[1]),
    .rdata        (list_rdata[1]),
    .bist_enable  (bist_enable_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_invert  (bist_invert_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[5])
  );

  sssp_sram_256x64 u_list2 (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_mode    (test_mode),
    .ce           (list_ce[2]),
    .we           (list_we[2]),
    .addr         (list_addr[2]),
    .wdata        (list_wdata[2]),
    .rdata        (list_rdata[2]),
    .bist_enable  (bist_enable_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_invert  (bist_invert_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[6])
  );

  // edge staging
  sssp_sram_128x64 u_stage (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_mode    (test_mode),
    .wen          (stage_wen),
    .waddr        (stage_waddr),
    .wdata        (stage_wdata),
    .ren          (stage_ren),
    .raddr        (stage_raddr),
    .rdata        (stage_rdata),
    .bist_enable  (bist_enable_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_invert  (bist_invert_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[7])
  );

  // checks
  logic       functional_enable;
  logic       enable_previous;
  logic       enable_switched;
  logic       enable_switched_q;
  logic [2:0] enable_history;
  logic       light_hit_q;

  assign functional_enable = (|bank_ce) || (|list_ce) || stage_wen || stage_ren;
  assign enable_switched   = bist_enable_q != enable_previous;

  // flops for the assertions only
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      enable_previous   <= 1'b0;
      enable_switched_q <= 1'b0;
      enable_history    <= '0;
      light_hit_q       <= 1'b0;
    end else begin
      enable_previous   <= bist_enable_q;
      enable_switched_q <= enable_switched;
      enable_history    <= {enable_history[1:0], functional_enable};
      light_hit_q       <= cmd_valid_q && cmd_q == CMD_LIGHT && unit_pending_valid && unit_pending == cmd_index_q;
    end
  end

  // No functional chip enable in the two cycles before and the two cycles after a
  // change of bist_enable_q, which is what its two-cycle path relies on.
  always_ff @(posedge clk) begin
    if (local_rst_n && enable_switched_q) begin
      assert (!functional_enable && enable_history == 3'b000);
    end
  end

  // The crossbar's eight credits keep the landing FIFO from overflowing.
  always_ff @(posedge clk) begin
    if (local_rst_n && landing_push && !landing_pop) begin
      assert (!landing_full);
    end
  end

  // next-bucket latency: the head vertex reaches the fetch unit in the cycle after the command
  always_ff @(posedge clk) begin
    if (local_rst_n && light_hit_q) begin
      assert (pop_valid);
    end
  end

endmodule
