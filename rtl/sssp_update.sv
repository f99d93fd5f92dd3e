// The update unit relaxes distances in the four distance banks of the slice.
// Up to three updates a cycle (two lanes and the landing input) are grouped by
// vertex, merged by minimum and queued per bank, and each bank runs its own
// read, compare and write pipeline. The unit also clears the banks for CLEAR
// and serves the single-distance and whole-word reads of the bucket unit.
module sssp_update #(
  parameter int RELAX_QUEUE_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cmd_valid,
  input  logic [1:0]            cmd,
  input  logic [1:0]            lane_valid,
  output logic [1:0]            lane_ready,
  input  logic [1:0][11:0]      lane_vertex,
  input  logic [1:0][31:0]      lane_distance,
  input  logic                  land_valid,
  output logic                  land_ready,
  input  logic [11:0]           land_vertex,
  input  logic [31:0]           land_distance,
  input  logic                  pop_rd_valid,
  output logic                  pop_rd_ready,
  input  logic [11:0]           pop_rd_vertex,
  input  logic                  pop_rd_tag,
  output logic                  pop_rd_rvalid,
  output logic                  pop_rd_rtag,
  output logic [31:0]           pop_rd_distance,
  input  logic                  scan_rd_valid,
  output logic                  scan_rd_ready,
  input  logic [7:0]            scan_rd_word,
  output logic                  scan_rd_rvalid,
  output logic [511:0]          scan_rd_data,
  output logic [3:0]            append_valid,
  output logic [3:0][11:0]      append_vertex,
  output logic [3:0][31:0]      append_distance,
  output logic                  busy,
  output logic [3:0]            bank_ce,
  output logic [3:0]            bank_we,
  output logic [3:0][7:0]       bank_addr,
  output logic [3:0][127:0]     bank_wdata,
  input  logic [3:0][127:0]     bank_rdata
);

  // clear sequence
  logic       clear_start;
  logic       clearing;
  logic [7:0] clear_address;

  assign clear_start = cmd_valid && (cmd == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= (clear_address != 8'hFF);
      clear_address <= clear_address + 8'd1;
    end
  end

  // sources: lane 0, lane 1, landing input
  logic [2:0]       source_valid;
  logic [2:0]       source_ready;
  logic [2:0]       source_accept;
  logic [2:0][11:0] source_vertex;
  logic [2:0][31:0] source_distance;
  logic [2:0][9:0]  source_key;
  logic [3:0]       bank_room;

  assign source_valid = {land_valid, lane_valid};
  assign source_vertex = {land_vertex, lane_vertex};
  assign source_distance = {land_distance, lane_distance};

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      source_ready[s] = !clear_start && !clearing && bank_room[source_vertex[s][1:0]];
      source_key[s] = source_vertex[s][11:2];
    end
  end

  assign source_accept = source_valid & source_ready;
  assign lane_ready = source_ready[1:0];
  assign land_ready = source_ready[2];

  // same-vertex groups, led by the lowest source
  logic same_01;
  logic same_02;
  logic same_12;
  logic join_01;
  logic join_02;
  logic join_12;
  logic [2:0] source_lead;

  assign same_01 = (source_vertex[0] == source_vertex[1]);
  assign same_02 = (source_vertex[0] == source_vertex[2]);
  assign same_12 = (source_vertex[1] == source_vertex[2]);
  assign join_01 = source_accept[0] && source_accept[1] && same_01;
  assign join_02 = source_accept[0] && source_accept[2] && same_02;
  assign join_12 = source_accept[1] && source_accept[2] && same_12;

  assign source_lead[0] = source_accept[0];
  assign source_lead[1] = source_accept[1] && !join_01;
  assign source_lead[2] = source_accept[2] && !join_02 && !join_12;

  // least distance of each group, ties to the lower source
  logic [2:0] source_order;
  logic [2:0] source_least;
  logic [2:0] source_join;

  assign source_order[0] = (source_distance[0] <= source_distance[1]);
  assign source_order[1] = (source_distance[0] <= source_distance[2]);
  assign source_order[2] = (source_distance[1] <= source_distance[2]);
  assign source_join = {join_12, join_02, join_01};

  assign source_least[0] = source_accept[0] && (!join_01 || source_order[0]) && (!join_02 || source_order[1]);
  assign source_least[1] = source_accept[1] && (!join_01 || !source_order[0]) && (!join_12 || source_order[2]);
  assign source_least[2] = source_accept[2] && (!join_02 || !source_order[1]) && (!join_12 || !source_order[2]);

  // pop and scan grants
  logic [3:0] bank_free;
  logic [3:0] bank_pending;
  logic [1:0] pop_bank;
  logic       pop_go;
  logic       scan_go;
  logic [3:0] read_valid;
  logic [7:0] read_address;

  assign pop_bank = pop_rd_vertex[1:0];
  assign pop_rd_ready = bank_free[pop_bank];
  assign pop_go = pop_rd_valid && pop_rd_ready;
  assign scan_rd_ready = (&bank_free) && !pop_rd_valid;
  assign scan_go = scan_rd_valid && scan_rd_ready;
  assign read_address = pop_go ? pop_rd_vertex[9:2] : scan_rd_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_valid[b] = (pop_go && (pop_bank == 2'(b))) || scan_go;
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : bank
    logic [2:0] source_hit;

    always_comb begin
      for (int s = 0; s < 3; s++) begin
        source_hit[s] = source_accept[s] && (source_vertex[s][1:0] == 2'(b));
      end
    end

    sssp_update_bank #(
      .DEPTH (RELAX_QUEUE_DEPTH),
      .BANK  (2'(b))
    ) pipeline (
      .clk             (clk),
      .rst_n           (rst_n),
      .flush           (clear_start),
      .clearing        (clearing),
      .clear_address   (clear_address),
      .source_hit      (source_hit),
      .source_lead     (source_lead),
      .source_key      (source_key),
      .source_distance (source_distance),
      .source_least    (source_least),
      .source_join     (source_join),
      .room            (bank_room[b]),
      .port_free       (bank_free[b]),
      .pending         (bank_pending[b]),
      .read_valid      (read_valid[b]),
      .read_address    (read_address),
      .append_valid    (append_valid[b]),
      .append_vertex   (append_vertex[b]),
      .append_distance (append_distance[b]),
      .bank_ce         (bank_ce[b]),
      .bank_we         (bank_we[b]),
      .bank_addr       (bank_addr[b]),
      .bank_wdata      (bank_wdata[b]),
      .bank_rdata      (bank_rdata[b])
    );
  end

  assign busy = clear_start || clearing || (|bank_pending);

  // pop and scan read returns
  logic       pop_issued_valid;
  logic       pop_issued_tag;
  logic [3:0] pop_issued_vertex;
  logic       pop_data_valid;
  logic       pop_data_tag;
  logic [3:0] pop_data_vertex;
  logic       scan_issued_valid;
  logic       scan_data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_issued_valid <= 1'b0;
      pop_issued_tag <= 1'b0;
      pop_issued_vertex <= '0;
      pop_data_valid <= 1'b0;
      pop_data_tag <= 1'b0;
      pop_data_vertex <= '0;
      scan_issued_valid <= 1'b0;
      scan_data_valid <= 1'b0;
    end else begin
      pop_issued_valid <= pop_go;
      pop_issued_tag <= pop_rd_tag;
      pop_issued_vertex <= {pop_rd_vertex[11:10], pop_rd_vertex[1:0]};
      pop_data_valid <= pop_issued_valid;
      pop_data_tag <= pop_issued_tag;
      pop_data_vertex <= pop_issued_vertex;
      scan_issued_valid <= scan_go;
      scan_data_valid <= scan_issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_rd_rvalid <= 1'b0;
      pop_rd_rtag <= 1'b0;
      pop_rd_distance <= '0;
      scan_rd_rvalid <= 1'b0;
      scan_rd_data <= '0;
    end else begin
      pop_rd_rvalid <= pop_data_valid;
      pop_rd_rtag <= pop_data_tag;
      if (pop_data_valid) begin
        pop_rd_distance <= bank_rdata[pop_data_vertex[1:0]][32*pop_data_vertex[3:2] +: 32];
      end
      scan_rd_rvalid <= scan_data_valid;
      if (scan_data_valid) begin
        scan_rd_data <= bank_rdata;
      end
    end
  end

endmodule
