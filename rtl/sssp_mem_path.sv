// Memory ports of the tile: request arbitration per pseudo-channel and the
// response registers of the eight lanes.
module sssp_mem_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_rst_n,

  input  logic [7:0]       slice_req_valid,
  input  logic [7:0][26:0] slice_req_addr,
  output logic [7:0]       slice_req_credit,
  output logic [7:0]       slice_rsp_valid,
  output logic [7:0][63:0] slice_rsp_data,

  output logic             mem_req0_valid,
  input  logic             mem_req0_ready,
  output logic [26:0]      mem_req0_addr,
  output logic [2:0]       mem_req0_lane,
  output logic             mem_req1_valid,
  input  logic             mem_req1_ready,
  output logic [26:0]      mem_req1_addr,
  output logic [2:0]       mem_req1_lane,
  input  logic [7:0]       mem_rsp_valid,
  input  logic [511:0]     mem_rsp_data,

  output logic             empty
);

  logic [1:0] channel_empty;

  // pseudo-channel 0: slices 0, 1, 4, 5
  sssp_mem_channel #(
    .LANES ({3'd5, 3'd4, 3'd1, 3'd0})
  ) u_channel0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_rst_n (request_rst_n),
    .slice_valid   ({slice_req_valid[5:4], slice_req_valid[1:0]}),
    .slice_addr    ({slice_req_addr[5:4], slice_req_addr[1:0]}),
    .slice_credit  ({slice_req_credit[5:4], slice_req_credit[1:0]}),
    .mem_valid     (mem_req0_valid),
    .mem_ready     (mem_req0_ready),
    .mem_addr      (mem_req0_addr),
    .mem_lane      (mem_req0_lane),
    .empty         (channel_empty[0])
  );

  // pseudo-channel 1: slices 2, 3, 6, 7
  sssp_mem_channel #(
    .LANES ({3'd7, 3'd6, 3'd3, 3'd2})
  ) u_channel1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_rst_n (request_rst_n),
    .slice_valid   ({slice_req_valid[7:6], slice_req_valid[3:2]}),
    .slice_addr    ({slice_req_addr[7:6], slice_req_addr[3:2]}),
    .slice_credit  ({slice_req_credit[7:6], slice_req_credit[3:2]}),
    .mem_valid     (mem_req1_valid),
    .mem_ready     (mem_req1_ready),
    .mem_addr      (mem_req1_addr),
    .mem_lane      (mem_req1_lane),
    .empty         (channel_empty[1])
  );

  assign empty = (channel_empty == 2'b11);

  // response lanes, two register stages
  logic [7:0]       rsp_valid_band;
  logic [7:0][63:0] rsp_data_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_band <= '0;
      rsp_data_band <= '0;
      slice_rsp_valid <= '0;
      slice_rsp_data <= '0;
    end else begin
      rsp_valid_band <= mem_rsp_valid;
      rsp_data_band <= mem_rsp_data;
      slice_rsp_valid <= rsp_valid_band;
      slice_rsp_data <= rsp_data_band;
    end
  end

endmodule
