// Crossbar between the slices' remote update ports.
// Every slice pushes its updates into its own 6-entry input stage. Each
// output picks one head by round robin, merges every other head with the
// same vertex into it by minimum distance and pops them all in the same
// cycle. The result goes through an output register and a transport register
// to the slice, and a credit counter per output guards its landing FIFO.
module sssp_xbar (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       in_valid,
  input  logic [7:0][14:0] in_vertex,
  input  logic [7:0][31:0] in_distance,
  output logic [7:0]       in_credit,

  output logic [7:0]       out_valid,
  output logic [7:0][11:0] out_vertex,
  output logic [7:0][31:0] out_distance,
  input  logic [7:0]       out_credit,

  output logic [7:0]       delivered,
  output logic             empty
);

  localparam int INPUT_DEPTH = 6;
  localparam int LANDING_DEPTH = 8;

  logic [7:0]       head_valid;
  logic [7:0][7:0]  head_target;
  logic [7:0][14:0] head_vertex;
  logic [7:0][31:0] head_distance;
  logic [7:0]       stage_empty;
  logic [7:0]       pop;

  // input stages
  for (genvar i = 0; i < 8; i++) begin : g_input
    sssp_xbar_input #(
      .DEPTH (INPUT_DEPTH)
    ) u_input (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (in_valid[i]),
      .push_vertex   (in_vertex[i]),
      .push_distance (in_distance[i]),
      .pop           (pop[i]),
      .head_valid    (head_valid[i]),
      .head_target   (head_target[i]),
      .head_vertex   (head_vertex[i]),
      .head_distance (head_distance[i]),
      .empty         (stage_empty[i])
    );
  end

  // pairwise vertex match and distance order
  // beats[i][j]: head i wins a merge against head j (lower distance, lower
  // index on a tie). Both matrices are built in parallel so the merge does
  // not sit behind the round-robin select.
  logic [7:0][7:0] same;
  logic [7:0][7:0] beats;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i == j) begin
          same[i][j] = head_valid[i];
          beats[i][j] = 1'b1;
        end else if (i < j) begin
          same[i][j] = head_valid[i] && head_valid[j] && (head_vertex[i] == head_vertex[j]);
          beats[i][j] = (head_distance[i] <= head_distance[j]);
        end else begin
          same[i][j] = head_valid[i] && head_valid[j] && (head_vertex[i] == head_vertex[j]);
          beats[i][j] = (head_distance[i] < head_distance[j]);
        end
      end
    end
  end

  // landing credits
  logic [7:0]      credit_return;
  logic [7:0][3:0] credit;
  logic [7:0][3:0] credit_next;
  logic [7:0]      has_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= out_credit;
    end
  end

  // round robin per output, after_last holds the inputs above the last grant
  logic [7:0][7:0] request;
  logic [7:0][7:0] grant;
  logic [7:0][7:0] after_last;

  for (genvar o = 0; o < 8; o++) begin : g_arbiter
    logic [7:0] masked;
    logic [7:0] pick_from;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        request[o][i] = head_target[i][o];
      end
    end

    // The credit check is common to all requests of this output, so it is
    // applied after the pick to keep it off the longest path.
    assign masked = request[o] & after_last[o];
    assign pick_from = (masked != 8'd0) ? masked : request[o];
    assign grant[o] = (pick_from & ~(pick_from - 8'd1)) & {8{has_credit[o]}};
  end

  for (genvar o = 0; o < 8; o++) begin : g_credit
    assign credit_next[o] = credit[o] - 4'(grant[o] != 8'd0) + 4'(credit_return[o]);
  end

  // merge group and its minimum
  // Every head knows whether it has the lowest distance of all heads with
  // its vertex, so the winner of a group needs only the group membership.
  logic [7:0]      lowest;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lowest[i] = head_valid[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          lowest[i] = lowest[i] && (!same[i][j] || beats[i][j]);
        end
      end
    end
  end

  logic [7:0][7:0] member;
  logic [7:0][7:0] winner;
  logic [7:0][11:0] merged_vertex;
  logic [7:0][31:0] merged_distance;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int i = 0; i < 8; i++) begin
        member[o][i] = 1'b0;
        for (int g = 0; g < 8; g++) begin
          member[o][i] = member[o][i] || (grant[o][g] && same[g][i]);
        end
      end

      for (int i = 0; i < 8; i++) begin
        winner[o][i] = member[o][i] && lowest[i];
      end

      merged_vertex[o] = '0;
      merged_distance[o] = '0;
      for (int i = 0; i < 8; i++) begin
        merged_vertex[o] = merged_vertex[o] | ({12{grant[o][i]}} & head_vertex[i][11:0]);
        merged_distance[o] = merged_distance[o] | ({32{winner[o][i]}} & head_distance[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pop[i] = 1'b0;
      for (int o = 0; o < 8; o++) begin
        pop[i] = pop[i] || member[o][i];
      end
    end
  end

  // output and transport registers
  logic [7:0]       output_valid;
  logic [7:0][11:0] output_vertex;
  logic [7:0][31:0] output_distance;

  for (genvar o = 0; o < 8; o++) begin : g_output
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after_last[o] <= '0;
        credit[o] <= 4'(LANDING_DEPTH);
        has_credit[o] <= 1'b1;
        output_valid[o] <= 1'b0;
        output_vertex[o] <= '0;
        output_distance[o] <= '0;
        out_valid[o] <= 1'b0;
        out_vertex[o] <= '0;
        out_distance[o] <= '0;
      end else begin
        if (grant[o] != 8'd0) begin
          after_last[o] <= ~((grant[o] << 1) - 8'd1);
        end
        credit[o] <= credit_next[o];
        has_credit[o] <= (credit_next[o] != 4'd0);
        output_valid[o] <= (grant[o] != 8'd0);
        output_vertex[o] <= merged_vertex[o];
        output_distance[o] <= merged_distance[o];
        out_valid[o] <= output_valid[o];
        out_vertex[o] <= output_vertex[o];
        out_distance[o] <= output_distance[o];
      end
    end
  end

  // input credits and status
  logic [7:0] credit_home;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= '0;
    end else begin
      in_credit <= pop;
    end
  end

  for (genvar o = 0; o < 8; o++) begin : g_home
    assign credit_home[o] = (credit[o] == 4'(LANDING_DEPTH));
  end

  assign delivered = output_valid;
  assign empty = (stage_empty == 8'hFF) && (output_valid == 8'd0) && (out_valid == 8'd0) && (credit_home == 8'hFF);

  // fast path check
  // An update that enters an empty input and meets no other contender for
  // its output must sit in the transport register two cycles after it
  // reaches the head.
  logic [7:0] fresh;
  logic [7:0] fast;
  logic [7:0] fast_delay1;
  logic [7:0] fast_delay2;
  logic [7:0][14:0] fast_vertex1;
  logic [7:0][14:0] fast_vertex2;
  logic [7:0][31:0] fast_distance1;
  logic [7:0][31:0] fast_distance2;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fast[i] = fresh[i] && head_valid[i] && has_credit[head_vertex[i][14:12]];
      for (int j = 0; j < 8; j++) begin
        if (j != i && head_valid[j] && head_vertex[j][14:12] == head_vertex[i][14:12] && !same[i][j]) begin
          fast[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
      fast_delay1 <= '0;
      fast_delay2 <= '0;
      fast_vertex1 <= '0;
      fast_vertex2 <= '0;
      fast_distance1 <= '0;
      fast_distance2 <= '0;
    end else begin
      fresh <= in_valid & stage_empty;
      fast_delay1 <= fast;
      fast_delay2 <= fast_delay1;
      fast_vertex1 <= head_vertex;
      fast_vertex2 <= fast_vertex1;
      fast_distance1 <= head_distance;
      fast_distance2 <= fast_distance1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_check
    logic [2:0] target;

    assign target = fast_vertex2[i][14:12];

    a_fast_path: assert property (@(posedge clk)
      !rst_n || !fast_delay2[i] ||
      (out_valid[target] && out_vertex[target] == fast_vertex2[i][11:0] && out_distance[target] <= fast_distance2[i]));
  end

  for (genvar o = 0; o < 8; o++) begin : g_credit_check
    a_credit_range: assert property (@(posedge clk)
      !rst_n || credit[o] <= 4'(LANDING_DEPTH));
  end

endmodule
