// Register ring node of the tile, on ring_clk.
// Packets for other tiles pass with one register, and a request for this
// tile is captured and handed to the core side with a four-phase handshake.
// The response goes out in the first empty ring slot. A second request, or
// any request while the core is in reset, gets an error response at once.
module sssp_ring_head (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic [3:0]  ring_in_hop,
  input  logic [1:0]  ring_in_cmd,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [3:0]  ring_out_hop,
  output logic [1:0]  ring_out_cmd,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_data,
  input  logic        ack,
  input  logic        resp_error,
  input  logic [31:0] resp_data
);

  localparam logic [1:0] CMD_OK = 2'd2;
  localparam logic [1:0] CMD_ERROR = 2'd3;

  // acknowledge crossing
  logic ack_seen;

  sssp_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (sync_rst_n),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  // core reset state
  // A data synchronizer on ring_clk, so core_ready changes only at ring_clk
  // edges, both when the core enters reset and when it leaves it. The ring
  // reset sets it to 1, the value of core_rst_n while the core runs, so the
  // release of a ring reset alone changes nothing.
  logic core_ready;

  sssp_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_sync (
    .clk      (ring_clk),
    .rst_n    (sync_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  // packet decode
  logic have_request;
  logic response_pending;
  logic local_request;
  logic accept;
  logic refuse;
  logic pass;

  assign local_request = ring_in_valid && !ring_in_cmd[1] && (ring_in_hop == 4'd0);
  assign accept = local_request && !have_request && !response_pending && core_ready;
  assign refuse = local_request && !accept;
  assign pass = ring_in_valid && !local_request;

  // ring output
  logic        response_error;
  logic [31:0] response_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_hop <= '0;
      ring_out_cmd <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else if (pass) begin
      ring_out_valid <= 1'b1;
      ring_out_hop <= ring_in_cmd[1] ? ring_in_hop : ring_in_hop - 4'd1;
      ring_out_cmd <= ring_in_cmd;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end else if (refuse) begin
      ring_out_valid <= 1'b1;
      ring_out_hop <= 4'd0;
      ring_out_cmd <= CMD_ERROR;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= '0;
    end else if (response_pending && !ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_hop <= 4'd0;
      ring_out_cmd <= response_error ? CMD_ERROR : CMD_OK;
      ring_out_addr <= req_addr;
      ring_out_data <= response_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // request and handshake
  // The request fields change only while req is low and the core side is
  // not reading them, and they stay stable while req is high.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      have_request <= 1'b0;
      response_pending <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_data <= '0;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      if (accept) begin
        have_request <= 1'b1;
        req_write <= ring_in_cmd[0];
        req_addr <= ring_in_addr;
        req_data <= ring_in_data;
      end

      if (have_request && !req && !ack_seen) begin
        req <= 1'b1;
      end

      if (req && ack_seen) begin
        req <= 1'b0;
        have_request <= 1'b0;
        response_pending <= 1'b1;
        response_error <= resp_error;
        response_data <= resp_data;
      end

      if (response_pending && !ring_in_valid) begin
        response_pending <= 1'b0;
      end
    end
  end

endmodule
