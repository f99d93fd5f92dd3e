// One relax lane: weight add, phase filter and the update register
module sssp_relax_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,
  input  logic [4:0]  delta_log2,
  input  logic        load,
  input  logic        edge_valid,
  input  logic [31:0] edge_word,
  input  logic [31:0] source_distance,
  input  logic        heavy,
  input  logic        drain,
  output logic        update_valid,
  output logic        update_remote,
  output logic [14:0] update_vertex,
  output logic [31:0] update_distance,
  output logic        relaxed,
  output logic        error_sum,
  output logic        error_dest
);

  logic [7:0]  weight;
  logic [23:0] destination;
  logic        light;
  logic        pass;
  logic [31:0] sum;
  logic        sum_overflow;
  logic        dest_invalid;

  assign weight      = edge_word[31:24];
  assign destination = edge_word[23:0];

  // phase filter
  // A delta_log2 of 8 or more makes every 8-bit weight light, so the shift only
  // needs the low three bits.
  assign light = (delta_log2[4:3] != 2'd0) || ((weight >> delta_log2[2:0]) == 8'd0);
  assign pass  = edge_valid && (light != heavy);

  // sum and range checks
  // We test for a sum above 0xFFFFFFFE on the distance and weight directly, so the
  // test does not wait for the adder's carry. A wrapped sum is dropped with its edge.
  assign sum          = source_distance + {24'd0, weight};
  assign sum_overflow = (source_distance[31:8] == 24'hFF_FFFF) && (source_distance[7:0] >= ~weight);
  assign dest_invalid = destination[23:15] != 9'd0;

  // update register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid    <= 1'b0;
      update_remote   <= 1'b0;
      update_vertex   <= '0;
      update_distance <= '0;
    end else if (load) begin
      update_valid    <= pass && !sum_overflow && !dest_invalid;
      update_remote   <= destination[14:12] != slice_id;
      update_vertex   <= destination[14:0];
      update_distance <= sum;
    end else if (drain) begin
      update_valid <= 1'b0;
    end
  end

  // relaxation and error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relaxed    <= 1'b0;
      error_sum  <= 1'b0;
      error_dest <= 1'b0;
    end else begin
      relaxed    <= load && pass;
      error_sum  <= load && pass && sum_overflow;
      error_dest <= load && pass && dest_invalid;
    end
  end

endmodule
