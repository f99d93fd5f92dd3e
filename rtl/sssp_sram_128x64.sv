// Staging wrapper: fakeregfile_128x64, input registers of both ports and BIST collar
module sssp_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        test_ce;
  logic        test_we;
  logic [6:0]  test_addr;
  logic [63:0] test_wdata;
  logic [63:0] macro_rdata;

  // The collar drops operations with bist_addr[7] set.
  sssp_bist_collar #(
    .DATA_WIDTH (64),
    .ADDR_WIDTH (7)
  ) u_collar (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_enable  (bist_enable),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .test_ce      (test_ce),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_wdata   (test_wdata),
    .macro_rdata  (macro_rdata),
    .fail         (bist_fail)
  );

  // input registers, BIST select ahead
  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        ren_q;
  logic [6:0]  raddr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q   <= 1'b0;
      waddr_q <= '0;
      wdata_q <= '0;
      ren_q   <= 1'b0;
      raddr_q <= '0;
    end else begin
      wen_q   <= bist_enable ? (test_ce && test_we) : wen;
      waddr_q <= bist_enable ? test_addr : waddr;
      wdata_q <= bist_enable ? test_wdata : wdata;
      ren_q   <= bist_enable ? (test_ce && !test_we) : ren;
      raddr_q <= bist_enable ? test_addr : raddr;
    end
  end

  // both ports on the core clock, every bit written
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .rdata_out (macro_rdata)
  );

  // scan-observable bypass
  assign rdata = test_mode ? wdata_q : macro_rdata;

endmodule
