// Request side of one HBM pseudo-channel, serving four slices.
// Each slice's requests land in a band register and a 4-entry FIFO, and a
// round-robin arbiter moves one burst a cycle into the output register,
// which holds until the controller takes it.
module sssp_mem_channel #(
  parameter logic [3:0][2:0] LANES = {3'd5, 3'd4, 3'd1, 3'd0}
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request_rst_n,

  input  logic [3:0]      slice_valid,
  input  logic [3:0][26:0] slice_addr,
  output logic [3:0]      slice_credit,

  output logic            mem_valid,
  input  logic            mem_ready,
  output logic [26:0]     mem_addr,
  output logic [2:0]      mem_lane,

  output logic            empty
);

  localparam int FIFO_DEPTH = 4;

  // band registers
  logic [3:0]       band_valid;
  logic [3:0][26:0] band_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= '0;
      band_addr <= '0;
    end else begin
      band_valid <= slice_valid;
      band_addr <= slice_addr;
    end
  end

  // request FIFOs
  logic [3:0]       fifo_empty;
  logic [3:0]       fifo_full;
  logic [3:0][26:0] head_addr;
  logic [3:0]       pop;

  for (genvar i = 0; i < 4; i++) begin : g_fifo
    logic [2:0] unused_count;

    sssp_fifo #(
      .WIDTH (27),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (band_valid[i]),
      .push_data (band_addr[i]),
      .pop       (pop[i]),
      .head      (head_addr[i]),
      .empty     (fifo_empty[i]),
      .full      (fifo_full[i]),
      .count     (unused_count)
    );

    a_request_room: assert property (@(posedge clk)
      !rst_n || !band_valid[i] || !fifo_full[i]);
  end

  // round robin, starting after the last grant
  logic [3:0] request;
  logic [3:0] after_last;
  logic [3:0] masked;
  logic [3:0] pick_from;
  logic [3:0] grant;
  logic [1:0] last_grant;
  logic       load;

  assign load = !mem_valid || mem_ready;
  assign request = ~fifo_empty & {4{load}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      after_last[i] = (2'(i) > last_grant);
    end
  end

  assign masked = request & after_last;
  assign pick_from = (masked != 4'd0) ? masked : request;
  assign grant = pick_from & ~(pick_from - 4'd1);
  assign pop = grant;

  logic [26:0] grant_addr;
  logic [2:0]  grant_lane;

  always_comb begin
    grant_addr = '0;
    grant_lane = '0;
    for (int i = 0; i < 4; i++) begin
      grant_addr = grant_addr | ({27{grant[i]}} & head_addr[i]);
      grant_lane = grant_lane | ({3{grant[i]}} & LANES[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      mem_addr <= '0;
      mem_lane <= '0;
      slice_credit <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (grant[i]) begin
          last_grant <= 2'(i);
        end
      end
      if (load) begin
        mem_addr <= grant_addr;
        mem_lane <= grant_lane;
      end
      slice_credit <= pop;
    end
  end

  // Drop the valid from the synchronizer output directly, so a request
  // stops at the first edge of a core reset.
  always_ff @(posedge clk) begin
    if (!request_rst_n) begin
      mem_valid <= 1'b0;
    end else if (load) begin
      mem_valid <= (grant != 4'd0);
    end
  end

  assign empty = (band_valid == 4'd0) && (fifo_empty == 4'hF) && !mem_valid;

endmodule
