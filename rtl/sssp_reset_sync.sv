// Reset synchronizer: asynchronous assert, two-stage release
module sssp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      rst_out_n   <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_out_n   <= first_stage;
    end
  end

endmodule
