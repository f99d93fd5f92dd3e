// Small netlist for scripts/chain_description.py --selftest: two scan chains
// in the form write_verilog gives them. Chain 0 runs from a ring_clk flop
// through a lockup latch and an inverter to a flop on the inverted clk;
// chain 1 has three flops and a port buffer.
module selftest (clk,
    ring_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_b;
 wire clk_n;
 wire se_buf;
 wire d0;
 wire n_in0;
 wire n_a0;
 wire n_l;
 wire n_li;
 wire n_a1;
 wire n_b0;
 wire n_b1;
 wire n_b2;

 BUFx2_ASAP7_75t_R clkbuf (.A(clk),
    .Y(clk_b));
 INVx1_ASAP7_75t_R clkinv (.A(clk_b),
    .Y(clk_n));
 BUFx2_ASAP7_75t_R sebuf (.A(scan_en),
    .Y(se_buf));
 TIELOx1_ASAP7_75t_R tie (.L(d0));
 BUFx2_ASAP7_75t_R inbuf (.A(scan_in[0]),
    .Y(n_in0));
 SDFHx1_ASAP7_75t_R a0 (.CLK(ring_clk),
    .QN(n_a0),
    .D(d0),
    .SE(se_buf),
    .SI(n_in0));
 DLLx1_ASAP7_75t_L lockup (.CLK(ring_clk),
    .D(n_a0),
    .Q(n_l));
 INVx1_ASAP7_75t_R sinv (.A(n_l),
    .Y(n_li));
 SDFHx1_ASAP7_75t_R a1 (.CLK(clk_n),
    .QN(n_a1),
    .D(d0),
    .SE(se_buf),
    .SI(n_li));
 SDFHx1_ASAP7_75t_R b0 (.CLK(clk_b),
    .QN(n_b0),
    .D(d0),
    .SE(se_buf),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R b1 (.CLK(clk_b),
    .QN(n_b1),
    .D(d0),
    .SE(se_buf),
    .SI(n_b0));
 SDFHx1_ASAP7_75t_R b2 (.CLK(clk_b),
    .QN(n_b2),
    .D(d0),
    .SE(se_buf),
    .SI(n_b1));
 BUFx2_ASAP7_75t_R outbuf1 (.A(n_b2),
    .Y(scan_out[1]));
 assign scan_out[0] = n_a1;
endmodule
