// BIST collar of one SRAM: March operation, background pattern, compare and fail bit
module sssp_bist_collar #(
  parameter int DATA_WIDTH = 128,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_enable,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_invert,
  input  logic                  bist_checker,
  input  logic                  bist_clear,
  output logic                  test_ce,
  output logic                  test_we,
  output logic [ADDR_WIDTH-1:0] test_addr,
  output logic [DATA_WIDTH-1:0] test_wdata,
  input  logic [DATA_WIDTH-1:0] macro_rdata,
  output logic                  fail
);

  // background: all zeros, or checkerboard with bit i = i[0] ^ addr[0]
  function automatic logic [DATA_WIDTH-1:0] background(
    input logic checkerboard,
    input logic odd_word,
    input logic invert
  );
    for (int i = 0; i < DATA_WIDTH; i++) begin
      background[i] = (checkerboard && ((i % 2 == 1) != odd_word)) != invert;
    end
  endfunction

  // A smaller macro ignores the upper half of the address range.
  logic in_range;
  assign in_range = (bist_addr >> ADDR_WIDTH) == 8'd0;

  assign test_ce    = bist_valid && in_range;
  assign test_we    = bist_write;
  assign test_addr  = bist_addr[ADDR_WIDTH-1:0];
  assign test_wdata = background(bist_checker, bist_addr[0], bist_invert);

  // Expected data follows the read through the input register and the macro, so
  // each stage keeps only the valid bit and the three pattern bits.
  logic       issued_valid;
  logic [2:0] issued_pattern;
  logic       returned_valid;
  logic [2:0] returned_pattern;
  logic [DATA_WIDTH-1:0] expected;

  assign expected = background(returned_pattern[2], returned_pattern[1], returned_pattern[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid     <= 1'b0;
      issued_pattern   <= '0;
      returned_valid   <= 1'b0;
      returned_pattern <= '0;
      fail             <= 1'b0;
    end else begin
      issued_valid     <= bist_enable && test_ce && !bist_write;
      issued_pattern   <= {bist_checker, bist_addr[0], bist_invert};
      returned_valid   <= issued_valid;
      returned_pattern <= issued_pattern;
      if (bist_clear) begin
        fail <= 1'b0;
      end else if (returned_valid && macro_rdata != expected) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
