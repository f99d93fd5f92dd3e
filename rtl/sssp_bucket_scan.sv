// Rescan pass over the four distance banks
//
// A pass reads words 0 to 255 of all four banks, 16 distances a word. Every
// returning word is stored, but only a word with a match is kept, and reads run
// ahead only as far as the store has room. A pop pass matches distances of the
// current bucket and hands out their vertices one a cycle through a two-entry
// output queue. A fill pass matches distances above the current bucket and
// finds the lowest of them through a four-stage minimum tree.
module sssp_bucket_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         start,
  input  logic         fill,
  input  logic [31:0]  bucket_low,
  input  logic [31:0]  bucket_high,
  input  logic [31:0]  bucket_mask,
  output logic         scan_rd_valid,
  input  logic         scan_rd_ready,
  output logic [7:0]   scan_rd_word,
  input  logic         scan_rd_rvalid,
  input  logic [511:0] scan_rd_data,
  output logic         match_valid,
  output logic [11:0]  match_vertex,
  output logic [31:0]  match_distance,
  input  logic         match_take,
  output logic         active,
  output logic         fill_end,
  output logic         fill_found,
  output logic [11:0]  fill_vertex,
  output logic [31:0]  fill_distance
);

  localparam int          KEEP      = 2;
  localparam logic [31:0] UNREACHED = 32'hFFFF_FFFF;

  function automatic logic at_most_one(input logic [15:0] bits);
    return (bits & (bits - 16'd1)) == 16'd0;
  endfunction

  logic                    issuing;
  logic                    fill_pass;
  logic                    flushing;
  logic [7:0]              issue_word;
  logic [7:0]              return_word;
  logic [2:0]              in_flight;
  logic                    issue;
  logic                    response;

  // store, slot 0 is the oldest word
  logic [KEEP-1:0][511:0]  keep_data;
  logic [KEEP-1:0][15:0]   keep_match;
  logic [KEEP-1:0][7:0]    keep_word;
  logic [2:0]              keep_count;
  logic [15:0]             match;
  logic                    keep_push;
  logic                    keep_pop;
  logic [KEEP-1:0]         write_slot;

  // pop pass
  logic [15:0]             remaining;
  logic [3:0]              first;
  logic [15:0]             rest;
  logic                    last;
  logic                    output_push;
  logic                    output_full;
  logic                    output_empty;
  logic [1:0]              output_count;
  logic [43:0]             output_head;

  // fill pass
  logic                    fill_take;
  logic [15:0][31:0]       key;
  logic                    level1_valid;
  logic [7:0]              level1_word;
  logic [7:0][31:0]        level1_key;
  logic [7:0][3:0]         level1_index;
  logic                    level2_valid;
  logic [3:0][31:0]        level2_key;
  logic [3:0][11:0]        level2_vertex;
  logic                    level3_valid;
  logic [1:0][31:0]        level3_key;
  logic [1:0][11:0]        level3_vertex;
  logic [31:0]             best_key;
  logic [11:0]             best_vertex;
  logic                    second_below_first;
  logic                    first_below_best;
  logic                    second_below_best;

  // A fill pass drains the store every cycle, so only the reads in flight
  // limit it. A pop pass also counts the stored words.
  assign scan_rd_valid = issuing && !flushing && (fill_pass ? (in_flight < 3'd4) : (({1'b0, in_flight} + {1'b0, keep_count}) < 4'(KEEP)));
  assign scan_rd_word  = issue_word;
  assign issue         = scan_rd_valid && scan_rd_ready;
  assign response      = scan_rd_rvalid && (in_flight != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      fill_pass   <= 1'b0;
      flushing    <= 1'b0;
      issue_word  <= '0;
      return_word <= '0;
      in_flight   <= '0;
    end else begin
      in_flight <= in_flight + 3'(issue) - 3'(response);
      if (response) begin
        return_word <= return_word + 8'd1;
      end

      if (clear) begin
        issuing   <= 1'b0;
        fill_pass <= 1'b0;
        flushing  <= 1'b1;
      end else if (start && !active) begin
        issuing     <= 1'b1;
        fill_pass   <= fill;
        issue_word  <= '0;
        return_word <= '0;
      end else begin
        if (issue) begin
          issue_word <= issue_word + 8'd1;
          if (issue_word == 8'd255) begin
            issuing <= 1'b0;
          end
        end
        if (fill_end) begin
          fill_pass <= 1'b0;
        end
        if (flushing && (in_flight == 3'd0) && (keep_count == 3'd0) && (output_count == 2'd0)) begin
          flushing <= 1'b0;
        end
      end
    end
  end

  // match each returning distance
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (fill_pass) begin
        match[k] = (scan_rd_data[32*k +: 32] > bucket_high);
      end else begin
        match[k] = ((scan_rd_data[32*k +: 32] & ~bucket_mask) == bucket_low);
      end
    end
  end

  // Every returning word is written to the first free slot, and the count
  // moves on only for a word worth keeping, so the match does not gate the
  // wide write enable.
  assign keep_push = response && !flushing && (fill_pass || (match != 16'd0));

  always_comb begin
    for (int s = 0; s < KEEP; s++) begin
      write_slot[s] = keep_pop ? (keep_count == 3'(s + 1)) : (keep_count == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_count <= '0;
    end else begin
      keep_count <= keep_count + 3'(keep_push) - 3'(keep_pop);
    end
  end

  // Whether slot 0 holds one match at most is kept in a register, so the pop
  // that shifts the whole store starts from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 1'b1;
    end else if (response && write_slot[0]) begin
      last <= at_most_one(match);
    end else if (keep_pop) begin
      last <= at_most_one(keep_match[1]);
    end else if (output_push) begin
      last <= at_most_one(rest);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_match <= '0;
      keep_word  <= '0;
    end else begin
      for (int s = 0; s < KEEP; s++) begin
        if (response && write_slot[s]) begin
          keep_match[s] <= match;
          keep_word[s]  <= return_word;
        end else if (keep_pop && (s + 1 < KEEP)) begin
          keep_match[s] <= keep_match[s+1];
          keep_word[s]  <= keep_word[s+1];
        end else if ((s == 0) && output_push) begin
          keep_match[s] <= rest;
        end
      end
    end
  end

  // storage, no reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < KEEP; s++) begin
      if (response && write_slot[s]) begin
        keep_data[s] <= scan_rd_data;
      end else if (keep_pop && (s + 1 < KEEP)) begin
        keep_data[s] <= keep_data[s+1];
      end
    end
  end

  // hand out the matches of the oldest word, lowest slot first, clearing each
  assign remaining = keep_match[0];

  always_comb begin
    first = '0;
    for (int k = 15; k >= 0; k--) begin
      if (remaining[k]) begin
        first = 4'(k);
      end
    end
  end

  assign rest        = remaining & ~(16'd1 << first);
  assign output_push = !fill_pass && !flushing && (keep_count != 3'd0) && !output_full;
  assign fill_take   = fill_pass && (keep_count != 3'd0);
  assign keep_pop    = (output_push && last) || fill_take || (flushing && (keep_count != 3'd0));

  sssp_fifo #(
    .WIDTH (44),
    .DEPTH (2)
  ) output_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (output_push),
    .push_data ({first[1:0], keep_word[0], first[3:2], keep_data[0][32*first +: 32]}),
    .pop       ((match_take && match_valid) || (flushing && !output_empty)),
    .head      (output_head),
    .empty     (output_empty),
    .full      (output_full),
    .count     (output_count)
  );

  assign match_valid                    = !output_empty && !flushing;
  assign {match_vertex, match_distance} = output_head;

  // fill stage 1: distances above the bucket, lower of each pair
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      key[k] = keep_match[0][k] ? keep_data[0][32*k +: 32] : UNREACHED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
      level1_word  <= '0;
      level1_key   <= '0;
      level1_index <= '0;
    end else begin
      level1_valid <= fill_take && !clear;
      level1_word  <= keep_word[0];
      for (int p = 0; p < 8; p++) begin
        if (key[2*p+1] < key[2*p]) begin
          level1_key[p]   <= key[2*p+1];
          level1_index[p] <= 4'(2*p+1);
        end else begin
          level1_key[p]   <= key[2*p];
          level1_index[p] <= 4'(2*p);
        end
      end
    end
  end

  // fill stage 2: eight down to four
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_valid  <= 1'b0;
      level2_key    <= '0;
      level2_vertex <= '0;
    end else begin
      level2_valid <= level1_valid && !clear;
      for (int p = 0; p < 4; p++) begin
        if (level1_key[2*p+1] < level1_key[2*p]) begin
          level2_key[p]    <= level1_key[2*p+1];
          level2_vertex[p] <= {level1_index[2*p+1][1:0], level1_word, level1_index[2*p+1][3:2]};
        end else begin
          level2_key[p]    <= level1_key[2*p];
          level2_vertex[p] <= {level1_index[2*p][1:0], level1_word, level1_index[2*p][3:2]};
        end
      end
    end
  end

  // fill stage 3: four down to two
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level3_valid  <= 1'b0;
      level3_key    <= '0;
      level3_vertex <= '0;
    end else begin
      level3_valid <= level2_valid && !clear;
      for (int p = 0; p < 2; p++) begin
        if (level2_key[2*p+1] < level2_key[2*p]) begin
          level3_key[p]    <= level2_key[2*p+1];
          level3_vertex[p] <= level2_vertex[2*p+1];
        end else begin
          level3_key[p]    <= level2_key[2*p];
          level3_vertex[p] <= level2_vertex[2*p];
        end
      end
    end
  end

  // fill stage 4: running minimum of the pass
  assign second_below_first = level3_key[1] < level3_key[0];
  assign first_below_best   = level3_key[0] < best_key;
  assign second_below_best  = level3_key[1] < best_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_key    <= UNREACHED;
      best_vertex <= '0;
    end else if (start && !active) begin
      best_key    <= UNREACHED;
      best_vertex <= '0;
    end else if (level3_valid) begin
      if (second_below_first && second_below_best) begin
        best_key    <= level3_key[1];
        best_vertex <= level3_vertex[1];
      end else if (!second_below_first && first_below_best) begin
        best_key    <= level3_key[0];
        best_vertex <= level3_vertex[0];
      end
    end
  end

  // the pass ends once the last word has left the tree
  assign fill_end      = fill_pass && !issuing && (in_flight == 3'd0) && (keep_count == 3'd0) && !level1_valid && !level2_valid && !level3_valid;
  assign fill_found    = (best_key != UNREACHED);
  assign fill_vertex   = best_vertex;
  assign fill_distance = best_key;

  assign active = issuing || fill_pass || flushing || (in_flight != 3'd0) || (keep_count != 3'd0) || (output_count != 2'd0) || level1_valid || level2_valid || level3_valid;

  // reads are issued only with room for the returning words
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(keep_push && (keep_count == 3'(KEEP)) && !keep_pop));
    end
  end

endmodule
