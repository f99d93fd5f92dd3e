// Distance bank wrapper: fakeram_256x128, input registers and BIST collar
module sssp_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_enable,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         test_ce;
  logic         test_we;
  logic [7:0]   test_addr;
  logic [127:0] test_wdata;
  logic [127:0] macro_rdata;

  sssp_bist_collar #(
    .DATA_WIDTH (128),
    .ADDR_WIDTH (8)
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
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q    <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      ce_q    <= bist_enable ? test_ce : ce;
      we_q    <= bist_enable ? test_we : we;
      addr_q  <= bist_enable ? test_addr : addr;
      wdata_q <= bist_enable ? test_wdata : wdata;
    end
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // scan-observable bypass
  assign rdata = test_mode ? wdata_q : macro_rdata;

endmodule
