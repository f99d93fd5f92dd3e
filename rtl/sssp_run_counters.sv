// Run statistics: relaxations, busiest window, run length, crossbar traffic.
module sssp_run_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            run_active,
  input  logic [7:0][1:0] slice_relax,
  input  logic [7:0]      xbar_delivered,

  output logic [31:0]     relax_total,
  output logic [31:0]     relax_peak,
  output logic [31:0]     run_cycles,
  output logic [31:0]     xbar_total
);

  // relaxation sum, two stages behind the slice pins
  logic [7:0][1:0] relax_in;
  logic [4:0]      relax_sum;
  logic [4:0]      relax_sum_next;
  logic            active_delay1;
  logic            active_delay2;

  always_comb begin
    relax_sum_next = '0;
    for (int s = 0; s < 8; s++) begin
      relax_sum_next = relax_sum_next + 5'(relax_in[s]);
    end
  end

  // The delayed run flag lines the windows up with the slice pins, and a
  // start clears it so a run that has just ended adds nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relax_in <= '0;
      relax_sum <= '0;
      active_delay1 <= 1'b0;
      active_delay2 <= 1'b0;
    end else begin
      relax_in <= slice_relax;
      relax_sum <= relax_sum_next;
      active_delay1 <= run_active;
      active_delay2 <= active_delay1 && !start;
    end
  end

  // totals and the aligned 1,024-cycle window
  logic [9:0]  window_cycle;
  logic [14:0] window_sum;
  logic [14:0] window_next;

  assign window_next = window_sum + 15'(relax_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relax_total <= '0;
      relax_peak <= '0;
      window_cycle <= '0;
      window_sum <= '0;
    end else if (start) begin
      relax_total <= '0;
      relax_peak <= '0;
      window_cycle <= '0;
      window_sum <= '0;
    end else if (active_delay2) begin
      relax_total <= relax_total + 32'(relax_sum);
      window_cycle <= window_cycle + 10'd1;
      if (window_cycle == 10'd1023) begin
        window_sum <= '0;
      end else begin
        window_sum <= window_next;
      end
      if (32'(window_next) > relax_peak) begin
        relax_peak <= 32'(window_next);
      end
    end
  end

  // Count the start write cycle too, so the value is the distance from the
  // write to the first cycle of term_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_cycles <= '0;
    end else if (start) begin
      run_cycles <= 32'd1;
    end else if (run_active) begin
      run_cycles <= run_cycles + 32'd1;
    end
  end

  // crossbar deliveries
  logic [3:0] delivered_count;
  logic [3:0] delivered_next;

  always_comb begin
    delivered_next = '0;
    for (int o = 0; o < 8; o++) begin
      delivered_next = delivered_next + 4'(xbar_delivered[o]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered_count <= '0;
      xbar_total <= '0;
    end else begin
      delivered_count <= delivered_next;
      if (start) begin
        xbar_total <= '0;
      end else if (active_delay1) begin
        xbar_total <= xbar_total + 32'(delivered_count);
      end
    end
  end

endmodule
