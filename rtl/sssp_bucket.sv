// Bucket unit: lists L0 to L2, head register, rescan and the pop pipeline
//
// Appends are sorted by bucket as they arrive and written a cycle later to the
// current or the future list, and every future one also competes for the head
// register. In the light phase we read the distance of each entry of the
// current list and pop it, move it to the future list or drop it, and popped
// vertices go to L2, which the heavy phase drains the same way. After a dropped
// append a scan of the distance banks pops beside the lists, and after the
// heavy phase one more scan loads the head register.
module sssp_bucket (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cmd_valid,
  input  logic [1:0]            cmd,
  input  logic [31:0]           cmd_index,
  input  logic [4:0]            delta_log2,
  input  logic [3:0]            append_valid,
  input  logic [3:0][11:0]      append_vertex,
  input  logic [3:0][31:0]      append_distance,
  output logic                  pop_valid,
  input  logic                  pop_ready,
  output logic [11:0]           pop_vertex,
  output logic [31:0]           pop_distance,
  output logic                  pop_heavy,
  output logic                  pop_rd_valid,
  input  logic                  pop_rd_ready,
  output logic [11:0]           pop_rd_vertex,
  output logic                  pop_rd_tag,
  input  logic                  pop_rd_rvalid,
  input  logic                  pop_rd_rtag,
  input  logic [31:0]           pop_rd_distance,
  output logic                  scan_rd_valid,
  input  logic                  scan_rd_ready,
  output logic [7:0]            scan_rd_word,
  input  logic                  scan_rd_rvalid,
  input  logic [511:0]          scan_rd_data,
  input  logic                  downstream_busy,
  output logic                  idle,
  output logic                  pending_valid,
  output logic [31:0]           pending,
  output logic                  rescan,
  output logic [31:0]           drops,
  output logic [2:0]            list_ce,
  output logic [2:0]            list_we,
  output logic [2:0][7:0]       list_addr,
  output logic [2:0][63:0]      list_wdata,
  input  logic [2:0][63:0]      list_rdata
);

  localparam logic [1:0] CMD_CLEAR = 2'd0;
  localparam logic [1:0] CMD_LIGHT = 2'd2;
  localparam logic [1:0] CMD_HEAVY = 2'd3;
  localparam int         READS     = 4;

  // commands
  logic        clear_command;
  logic        light_command;
  logic        heavy_command;

  // phase and bucket
  logic        light_phase;
  logic        heavy_phase;
  logic        bucket_valid;
  logic [31:0] bucket;
  logic [31:0] bucket_next;
  logic [31:0] bucket_low;
  logic [31:0] bucket_high;
  logic [31:0] bucket_mask;
  logic        current_list;
  logic [1:0]  current_index;

  // incoming appends
  logic [3:0][31:0] append_bucket;
  logic [3:0]       append_current;
  logic [3:0]       incoming_valid;
  logic [3:0][11:0] incoming_vertex;
  logic [3:0][31:0] incoming_distance;
  logic [3:0][31:0] incoming_bucket;
  logic [3:0]       incoming_current;

  // lists
  logic [1:0][4:0]       list_push_valid;
  logic [1:0][4:0][15:0] list_push_entry;
  logic [1:0][4:0]       list_push_taken;
  logic [2:0]            list_head_valid;
  logic [2:0][15:0]      list_head_entry;
  logic [2:0]            list_pop;
  logic [2:0]            list_empty;
  logic [2:0]            list_clear;
  logic                  settled_taken;
  logic [1:0][4:0]       list_dropped;
  logic                  settled_dropped;
  logic [3:0]            append_dropped;
  logic                  current_dropped;
  logic [3:0]            drop_count;
  logic [3:0]            drop_held;
  logic                  current_drop_held;

  // head register and its candidates
  logic        head_valid;
  logic [31:0] head_bucket;
  logic [11:0] head_vertex;
  logic [31:0] head_distance;
  logic [3:0]  future_valid;
  logic        low_pick;
  logic        high_pick;
  logic [1:0]       pair_valid;
  logic [1:0][31:0] pair_bucket;
  logic [1:0][11:0] pair_vertex;
  logic [1:0][31:0] pair_distance;
  logic        pair_pick;
  logic        candidate_valid;
  logic [31:0] candidate_bucket;
  logic [11:0] candidate_vertex;
  logic [31:0] candidate_distance;
  logic        candidate_lower;
  logic        move_lower;
  logic        candidate_first;
  logic [31:0] fill_bucket;
  logic        fill_lower;
  logic        fill_first;
  logic        skip_allowed;

  // moves and settled vertices
  logic        move_valid;
  logic        move_track;
  logic [11:0] move_vertex;
  logic [3:0]  move_tag;
  logic [31:0] move_bucket;
  logic [31:0] move_distance;
  logic        settle_valid;
  logic [15:0] settle_entry;

  // pop source
  logic        source_valid;
  logic [15:0] source_entry;
  logic        source_blind;
  logic        source_pop;
  logic        blind_move;
  logic        read_issue;
  logic        read_room;

  // distance reads in flight
  logic        request_empty;
  logic        request_full;
  logic [1:0]  request_count;
  logic [11:0] request_head;
  logic        read_transfer;
  logic        track_empty;
  logic        track_full;
  logic [2:0]  track_count;
  logic [11:0] track_head;
  logic        response;
  logic        response_in_bucket;
  logic        response_above;
  logic [31:0] response_bucket;
  logic        result_empty;
  logic        result_full;
  logic [2:0]  result_count;
  logic [77:0] result_head;
  logic        result_in_bucket;
  logic        result_above;
  logic [31:0] result_bucket;
  logic [31:0] result_distance;
  logic [11:0] result_vertex;
  logic        result_pending;
  logic        result_wait;
  logic        result_pop;
  logic        decide_pop;
  logic        decide_move;

  // pop register
  logic        pop_free;
  logic        head_pop;
  logic        scan_pop;

  // rescan
  logic        pass_request;
  logic        pass_wanted;
  logic        pass_start;
  logic        fill_done;
  logic        fill_wanted;
  logic        fill_start;
  logic        scan_active;
  logic        match_valid;
  logic [11:0] match_vertex;
  logic [31:0] match_distance;
  logic        fill_end;
  logic        fill_found;
  logic [11:0] fill_vertex;
  logic [31:0] fill_distance;

  // idle
  logic        source_left;
  logic        pipeline_busy;

  assign clear_command = cmd_valid && (cmd == CMD_CLEAR);
  assign light_command = cmd_valid && (cmd == CMD_LIGHT);
  assign heavy_command = cmd_valid && (cmd == CMD_HEAVY);

  // phase and bucket bounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      light_phase  <= 1'b0;
      heavy_phase  <= 1'b0;
      bucket_valid <= 1'b0;
      bucket       <= '0;
      bucket_low   <= '0;
      bucket_high  <= '0;
      bucket_mask  <= '0;
      current_list <= 1'b1;
    end else if (clear_command) begin
      light_phase  <= 1'b0;
      heavy_phase  <= 1'b0;
      bucket_valid <= 1'b0;
      current_list <= 1'b1;
    end else if (light_command || heavy_command) begin
      light_phase  <= light_command;
      heavy_phase  <= heavy_command;
      bucket_valid <= 1'b1;
      bucket       <= cmd_index;
      bucket_low   <= cmd_index << delta_log2;
      bucket_high  <= (cmd_index << delta_log2) | ~(32'hFFFF_FFFF << delta_log2);
      bucket_mask  <= ~(32'hFFFF_FFFF << delta_log2);
      if (light_command && (!bucket_valid || (cmd_index != bucket))) begin
        current_list <= !current_list;
      end
    end
  end

  assign current_index = {1'b0, current_list};

  // j+1 a cycle behind j, which is early enough for the skip rule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_next <= '0;
    end else begin
      bucket_next <= bucket + 32'd1;
    end
  end

  // sort appends by bucket
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      append_bucket[i]  = append_distance[i] >> delta_log2;
      append_current[i] = light_phase && (append_distance[i] <= bucket_high);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid    <= '0;
      incoming_vertex   <= '0;
      incoming_distance <= '0;
      incoming_bucket   <= '0;
      incoming_current  <= '0;
    end else begin
      incoming_valid    <= clear_command ? 4'd0 : append_valid;
      incoming_vertex   <= append_vertex;
      incoming_distance <= append_distance;
      incoming_bucket   <= append_bucket;
      incoming_current  <= append_current;
    end
  end

  // list inputs: four appends, then one move for the future list
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 4; i++) begin
        list_push_valid[k][i] = incoming_valid[i] && (incoming_current[i] == (current_index == 2'(k)));
        list_push_entry[k][i] = {incoming_bucket[i][3:0], incoming_vertex[i]};
      end
      list_push_valid[k][4] = move_valid && (current_index != 2'(k));
      list_push_entry[k][4] = {move_tag, move_vertex};
    end
  end

  assign list_clear[0] = clear_command;
  assign list_clear[1] = clear_command;
  assign list_clear[2] = clear_command || light_command || (heavy_command && rescan);

  for (genvar k = 0; k < 2; k++) begin : gen_list
    sssp_bucket_list #(
      .INPUTS (5)
    ) list (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (list_clear[k]),
      .push_valid (list_push_valid[k]),
      .push_entry (list_push_entry[k]),
      .push_taken (list_push_taken[k]),
      .head_valid (list_head_valid[k]),
      .head_entry (list_head_entry[k]),
      .pop        (list_pop[k]),
      .empty      (list_empty[k]),
      .ram_ce     (list_ce[k]),
      .ram_we     (list_we[k]),
      .ram_addr   (list_addr[k]),
      .ram_wdata  (list_wdata[k]),
      .ram_rdata  (list_rdata[k])
    );
  end

  sssp_bucket_list #(
    .INPUTS (1)
  ) settled_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (list_clear[2]),
    .push_valid (settle_valid),
    .push_entry (settle_entry),
    .push_taken (settled_taken),
    .head_valid (list_head_valid[2]),
    .head_entry (list_head_entry[2]),
    .pop        (list_pop[2]),
    .empty      (list_empty[2]),
    .ram_ce     (list_ce[2]),
    .ram_we     (list_we[2]),
    .ram_addr   (list_addr[2]),
    .ram_wdata  (list_wdata[2]),
    .ram_rdata  (list_rdata[2])
  );

  // dropped entries
  assign list_dropped[0]  = list_push_valid[0] & ~list_push_taken[0];
  assign list_dropped[1]  = list_push_valid[1] & ~list_push_taken[1];
  assign settled_dropped  = settle_valid && !settled_taken;
  assign append_dropped   = list_dropped[0][3:0] | list_dropped[1][3:0];
  assign current_dropped  = |(append_dropped & incoming_current);

  always_comb begin
    drop_count = 4'(settled_dropped);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 5; i++) begin
        drop_count = drop_count + 4'(list_dropped[k][i]);
      end
    end
  end

  // count a cycle later, away from the list logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_held         <= '0;
      current_drop_held <= 1'b0;
    end else begin
      drop_held         <= clear_command ? 4'd0 : drop_count;
      current_drop_held <= current_dropped && !clear_command;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rescan <= 1'b0;
      drops  <= '0;
    end else if (clear_command) begin
      rescan <= 1'b0;
      drops  <= '0;
    end else begin
      if (drop_held != 4'd0) begin
        rescan <= 1'b1;
      end
      drops <= drops + 32'(drop_held);
    end
  end

  // lowest future append of the cycle, dropped ones included
  assign future_valid = incoming_valid & ~incoming_current;
  assign low_pick     = future_valid[1] && (!future_valid[0] || (incoming_bucket[1] < incoming_bucket[0]));
  assign high_pick    = future_valid[3] && (!future_valid[2] || (incoming_bucket[3] < incoming_bucket[2]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid    <= '0;
      pair_bucket   <= '0;
      pair_vertex   <= '0;
      pair_distance <= '0;
    end else begin
      pair_valid       <= clear_command ? 2'b00 : {future_valid[3] || future_valid[2], future_valid[1] || future_valid[0]};
      pair_bucket[0]   <= incoming_bucket[{1'b0, low_pick}];
      pair_vertex[0]   <= incoming_vertex[{1'b0, low_pick}];
      pair_distance[0] <= incoming_distance[{1'b0, low_pick}];
      pair_bucket[1]   <= incoming_bucket[{1'b1, high_pick}];
      pair_vertex[1]   <= incoming_vertex[{1'b1, high_pick}];
      pair_distance[1] <= incoming_distance[{1'b1, high_pick}];
    end
  end

  assign pair_pick = pair_valid[1] && (!pair_valid[0] || (pair_bucket[1] < pair_bucket[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid    <= 1'b0;
      candidate_bucket   <= '0;
      candidate_vertex   <= '0;
      candidate_distance <= '0;
    end else begin
      candidate_valid    <= (pair_valid != 2'b00) && !clear_command;
      candidate_bucket   <= pair_bucket[pair_pick];
      candidate_vertex   <= pair_vertex[pair_pick];
      candidate_distance <= pair_distance[pair_pick];
    end
  end

  // head register
  assign candidate_lower = candidate_valid && (!head_valid || (candidate_bucket < head_bucket));
  assign move_lower      = move_valid && move_track && (!head_valid || (move_bucket < head_bucket));
  assign candidate_first = !(move_valid && move_track) || (candidate_bucket <= move_bucket);

  // The fill pass's result is a bound, not a replacement: an append made after
  // the pass read its word is not in it, so it is loaded only when it is
  // below the head, and below any append or move that reaches the head in the
  // same cycle.
  assign fill_bucket = fill_distance >> delta_log2;
  assign fill_lower  = fill_end && fill_found && (!head_valid || (fill_bucket < head_bucket));
  assign fill_first  = (!candidate_lower || (fill_bucket < candidate_bucket)) && (!move_lower || (fill_bucket < move_bucket));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      head_bucket   <= '0;
      head_vertex   <= '0;
      head_distance <= '0;
    end else if (clear_command || light_command) begin
      head_valid <= 1'b0;
    end else if (fill_lower && fill_first) begin
      head_valid    <= 1'b1;
      head_bucket   <= fill_bucket;
      head_vertex   <= fill_vertex;
      head_distance <= fill_distance;
    end else if (candidate_lower && candidate_first) begin
      head_valid    <= 1'b1;
      head_bucket   <= candidate_bucket;
      head_vertex   <= candidate_vertex;
      head_distance <= candidate_distance;
    end else if (move_lower) begin
      head_valid    <= 1'b1;
      head_bucket   <= move_bucket;
      head_vertex   <= move_vertex;
      head_distance <= move_distance;
    end
  end

  assign pending_valid = head_valid;
  assign pending       = head_bucket;

  // Once the head holds bucket j+1 no move can lower it, so an entry tagged
  // with another bucket than j moves without a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_allowed <= 1'b0;
    end else begin
      skip_allowed <= !cmd_valid && light_phase && head_valid && (head_bucket == bucket_next);
    end
  end

  // pop source: the current list in the light phase, L2 in the heavy phase
  assign source_valid = !cmd_valid && (light_phase ? list_head_valid[current_index] : (heavy_phase && list_head_valid[2]));
  assign source_entry = light_phase ? list_head_entry[current_index] : list_head_entry[2];
  assign source_blind = light_phase && skip_allowed && (source_entry[15:12] != bucket[3:0]);
  assign read_room    = (5'(request_count) + 5'(track_count) + 5'(result_count)) < 5'(READS);
  assign blind_move   = source_valid && source_blind && !decide_move;
  assign read_issue   = source_valid && !source_blind && !request_full && read_room;
  assign source_pop   = blind_move || read_issue;

  assign list_pop[0] = source_pop && light_phase && !current_list;
  assign list_pop[1] = source_pop && light_phase && current_list;
  assign list_pop[2] = source_pop && heavy_phase;

  // Requests wait in a queue of their own, so that a pop read held back by
  // update traffic never stalls the lists.
  sssp_fifo #(
    .WIDTH (12),
    .DEPTH (2)
  ) request_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_issue),
    .push_data (source_entry[11:0]),
    .pop       (read_transfer),
    .head      (request_head),
    .empty     (request_empty),
    .full      (request_full),
    .count     (request_count)
  );

  assign pop_rd_valid  = !request_empty;
  assign pop_rd_vertex = request_head;
  assign pop_rd_tag    = 1'b0;
  assign read_transfer = pop_rd_valid && pop_rd_ready;

  // vertices whose distance is on its way
  sssp_fifo #(
    .WIDTH (12),
    .DEPTH (READS)
  ) track_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_transfer),
    .push_data (request_head),
    .pop       (response),
    .head      (track_head),
    .empty     (track_empty),
    .full      (track_full),
    .count     (track_count)
  );

  // classify each returned distance against bucket j
  assign response           = pop_rd_rvalid && !pop_rd_rtag && !track_empty;
  assign response_in_bucket = ((pop_rd_distance & ~bucket_mask) == bucket_low);
  assign response_above     = (pop_rd_distance > bucket_high);
  assign response_bucket    = pop_rd_distance >> delta_log2;

  sssp_fifo #(
    .WIDTH (78),
    .DEPTH (READS)
  ) result_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (response),
    .push_data ({response_in_bucket, response_above, response_bucket, pop_rd_distance, track_head}),
    .pop       (result_pop),
    .head      (result_head),
    .empty     (result_empty),
    .full      (result_full),
    .count     (result_count)
  );

  assign {result_in_bucket, result_above, result_bucket, result_distance, result_vertex} = result_head;

  // reads are issued only with room for their results
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_transfer && track_full));
      assert (!(response && result_full));
    end
  end

  // pop, move or drop
  assign pop_free       = !pop_valid || pop_ready;
  assign result_pending = !result_empty && !cmd_valid;
  assign result_wait    = result_in_bucket && (light_phase || heavy_phase) && !pop_free;
  assign result_pop     = result_pending && !result_wait;
  assign decide_pop     = result_pop && result_in_bucket && (light_phase || heavy_phase);
  assign decide_move    = result_pop && result_above && light_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid    <= 1'b0;
      move_track    <= 1'b0;
      move_vertex   <= '0;
      move_tag      <= '0;
      move_bucket   <= '0;
      move_distance <= '0;
    end else begin
      move_valid    <= decide_move || blind_move;
      move_track    <= decide_move;
      move_vertex   <= decide_move ? result_vertex : source_entry[11:0];
      move_tag      <= decide_move ? result_bucket[3:0] : source_entry[15:12];
      move_bucket   <= result_bucket;
      move_distance <= result_distance;
    end
  end

  // L2 is of no use in rescan mode, where the heavy phase scans instead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_valid <= 1'b0;
      settle_entry <= '0;
    end else begin
      settle_valid <= decide_pop && light_phase && !rescan;
      settle_entry <= {result_bucket[3:0], result_vertex};
    end
  end

  // Pop register. The head vertex is loaded straight from the LIGHT command,
  // so it reaches the fetch unit in the next cycle with no list or bank read.
  assign head_pop = light_command && head_valid && (head_bucket == cmd_index) && pop_free;
  assign scan_pop = match_valid && pop_free && !cmd_valid && !decide_pop && (light_phase || heavy_phase);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid    <= 1'b0;
      pop_vertex   <= '0;
      pop_distance <= '0;
      pop_heavy    <= 1'b0;
    end else if (head_pop) begin
      pop_valid    <= 1'b1;
      pop_vertex   <= head_vertex;
      pop_distance <= head_distance;
      pop_heavy    <= 1'b0;
    end else if (decide_pop) begin
      pop_valid    <= 1'b1;
      pop_vertex   <= result_vertex;
      pop_distance <= result_distance;
      pop_heavy    <= heavy_phase;
    end else if (scan_pop) begin
      pop_valid    <= 1'b1;
      pop_vertex   <= match_vertex;
      pop_distance <= match_distance;
      pop_heavy    <= heavy_phase;
    end else if (pop_ready) begin
      pop_valid <= 1'b0;
    end
  end

  // rescan passes
  assign pass_wanted = (light_phase || heavy_phase) && rescan && pass_request;
  assign pass_start  = pass_wanted && !scan_active && !cmd_valid;
  assign fill_wanted = heavy_phase && rescan && !fill_done;
  assign fill_start  = fill_wanted && !pass_wanted && !scan_active && !pipeline_busy && !downstream_busy && !cmd_valid;

  // A light pass repeats while appends to bucket j are dropped during it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_request <= 1'b0;
    end else if (clear_command) begin
      pass_request <= 1'b0;
    end else if (light_command || heavy_command) begin
      pass_request <= rescan;
    end else if (current_drop_held) begin
      pass_request <= 1'b1;
    end else if (pass_start) begin
      pass_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b1;
    end else if (heavy_command) begin
      fill_done <= 1'b0;
    end else if (clear_command || light_command || fill_end) begin
      fill_done <= 1'b1;
    end
  end

  sssp_bucket_scan scan (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear_command),
    .start          (pass_start || fill_start),
    .fill           (fill_start),
    .bucket_low     (bucket_low),
    .bucket_high    (bucket_high),
    .bucket_mask    (bucket_mask),
    .scan_rd_valid  (scan_rd_valid),
    .scan_rd_ready  (scan_rd_ready),
    .scan_rd_word   (scan_rd_word),
    .scan_rd_rvalid (scan_rd_rvalid),
    .scan_rd_data   (scan_rd_data),
    .match_valid    (match_valid),
    .match_vertex   (match_vertex),
    .match_distance (match_distance),
    .match_take     (scan_pop),
    .active         (scan_active),
    .fill_end       (fill_end),
    .fill_found     (fill_found),
    .fill_vertex    (fill_vertex),
    .fill_distance  (fill_distance)
  );

  // Idle covers every register that can still lead to a pop, a read or a list
  // write of this phase. The future list may hold entries while idle.
  assign source_left   = (light_phase && !list_empty[current_index]) || (heavy_phase && (!list_empty[2] || !list_empty[current_index]));
  assign pipeline_busy = (incoming_valid != 4'd0) || (pair_valid != 2'b00) || candidate_valid || (drop_held != 4'd0) || move_valid || settle_valid || !request_empty || !track_empty || !result_empty || pop_valid || source_left;
  assign idle          = !cmd_valid && !pipeline_busy && !scan_active && !pass_wanted && !fill_wanted && !downstream_busy;

endmodule
