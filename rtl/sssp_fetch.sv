// Edge fetch unit of the slice, with its two relax lanes and the remote update port.
// Popped vertices wait in a four-entry context queue. We request each vertex's row
// offsets as soon as it arrives, so the offsets of the next vertices come back while
// the current one still streams. Edge bursts are requested in queue order into the
// staging SRAM and read back one beat a cycle into the lanes, which send local
// updates to the update unit and remote ones to the crossbar port.
module sssp_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cmd_valid,
  input  logic [1:0]       cmd,
  input  logic [2:0]       slice_id,
  input  logic [4:0]       delta_log2,
  input  logic [26:0]      row_base,
  input  logic [26:0]      edge_base,
  input  logic             pop_valid,
  output logic             pop_ready,
  input  logic [11:0]      pop_vertex,
  input  logic [31:0]      pop_distance,
  input  logic             pop_heavy,
  output logic             mem_req_valid,
  output logic [26:0]      mem_req_addr,
  input  logic             mem_req_credit,
  input  logic             mem_rsp_valid,
  input  logic [63:0]      mem_rsp_data,
  output logic [1:0]       lane_valid,
  input  logic [1:0]       lane_ready,
  output logic [1:0][11:0] lane_vertex,
  output logic [1:0][31:0] lane_distance,
  output logic             xbar_out_valid,
  output logic [14:0]      xbar_out_vertex,
  output logic [31:0]      xbar_out_distance,
  input  logic             xbar_out_credit,
  output logic [1:0]       relax,
  output logic             error_sum,
  output logic             error_dest,
  output logic             error_orphan,
  output logic             busy,
  output logic             stage_wen,
  output logic [6:0]       stage_waddr,
  output logic [63:0]      stage_wdata,
  output logic             stage_ren,
  output logic [6:0]       stage_raddr,
  input  logic [63:0]      stage_rdata
);

  localparam int ENTRIES = 4;
  localparam int BEAT_SLOTS = 4;
  localparam int BEAT_WIDTH = 99;
  localparam logic [1:0] CMD_CLEAR = 2'd0;
  localparam logic [2:0] MEM_CREDITS = 3'd4;
  localparam logic [2:0] XBAR_CREDITS = 3'd6;

  // Every outstanding burst has one bit here (1 for an offset burst). The staging
  // room caps edge bursts at 32 and each queue entry adds at most two offset bursts.
  localparam int OUTSTANDING = 40;

  // context queue, flags
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_resolved;
  logic [ENTRIES-1:0] start_known;
  logic [ENTRIES-1:0] end_known;
  logic [ENTRIES-1:0] start_waiting;
  logic [ENTRIES-1:0] end_waiting;
  logic [ENTRIES-1:0] entry_checked;
  logic [ENTRIES-1:0] entry_has_edges;

  // context queue, storage
  logic [11:0] entry_vertex   [ENTRIES];
  logic [31:0] entry_distance [ENTRIES];
  logic        entry_heavy    [ENTRIES];
  logic [31:0] first_word     [ENTRIES];
  logic [31:0] end_word       [ENTRIES];
  logic [28:0] last_burst     [ENTRIES];
  logic [3:0]  start_seq      [ENTRIES];
  logic [3:0]  end_seq        [ENTRIES];
  logic [2:0]  start_index    [ENTRIES];
  logic [2:0]  end_index      [ENTRIES];

  logic [1:0] alloc_ptr;
  logic [1:0] resolve_ptr;
  logic [1:0] issue_ptr;
  logic [1:0] head_ptr;

  logic [ENTRIES-1:0] entry_alloc;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_resolve;
  logic [ENTRIES-1:0] entry_check;
  logic [ENTRIES-1:0] start_arrive;
  logic [ENTRIES-1:0] end_arrive;
  logic [ENTRIES-1:0] start_capture;
  logic [ENTRIES-1:0] end_capture;
  logic [31:0]        start_value [ENTRIES];
  logic [31:0]        end_value   [ENTRIES];

  logic clear;
  logic pop_accept;

  assign clear      = cmd_valid && (cmd == CMD_CLEAR);
  assign pop_ready  = !entry_valid[alloc_ptr];
  assign pop_accept = pop_valid && pop_ready;

  // response tracking
  logic       track_push;
  logic       track_pop;
  logic       track_head;
  logic       track_empty;
  logic       track_full;
  logic [5:0] track_count;
  logic [1:0] rsp_beat;
  logic       rsp_accept;
  logic       offset_beat;
  logic       edge_beat;
  logic [3:0] request_seq;
  logic [3:0] arrival_seq;
  logic [31:0] kept_word [8];

  assign rsp_accept  = mem_rsp_valid && !track_empty;
  assign offset_beat = rsp_accept && track_head;
  assign edge_beat   = rsp_accept && !track_head;
  assign track_pop   = rsp_accept && (rsp_beat == 2'd3);

  // request slot
  logic [2:0] mem_credits;
  logic       request_slot;
  logic       offset_grant;
  logic       edge_grant;

  assign request_slot = (mem_credits != 3'd0) && !track_full;
  assign track_push   = offset_grant || edge_grant;

  // offset resolve
  // The last requested offset burst stands in for the kept burst. Once it has
  // fully arrived it is the kept burst, and before that an entry that needs it
  // waits for its beats by sequence number.
  logic        last_tag_valid;
  logic [12:0] last_tag;
  logic [3:0]  last_seq;
  logic        resolve_second;
  logic [14:0] resolve_vertex;
  logic        resolve_active;
  logic [12:0] resolve_tag;
  logic [2:0]  resolve_start_index;
  logic [2:0]  resolve_end_index;
  logic        resolve_finish;
  logic        tag_hit;
  logic        offsets_arrived;
  logic        offset_in_progress;
  logic        hit_now;
  logic        resolve_need;
  logic        resolve_step;
  logic [3:0]  resolve_seq;
  logic [31:0] kept_start;
  logic [31:0] kept_end;

  assign resolve_vertex      = {slice_id, entry_vertex[resolve_ptr]};
  assign resolve_active      = entry_valid[resolve_ptr] && !entry_resolved[resolve_ptr];
  assign resolve_tag         = resolve_second ? last_tag + 13'd1 : {1'b0, resolve_vertex[14:3]};
  assign resolve_start_index = resolve_vertex[2:0];
  assign resolve_end_index   = resolve_vertex[2:0] + 3'd1;
  assign resolve_finish      = resolve_second || (resolve_vertex[2:0] != 3'd7);

  assign tag_hit         = last_tag_valid && (last_tag == resolve_tag);
  assign offsets_arrived = arrival_seq == request_seq;

  // A hit on a burst whose beats are arriving right now waits until the last
  // beat, because the waiting entry could miss a beat that has already passed.
  assign offset_in_progress = !track_empty && track_head
                              && ((rsp_beat != 2'd0) || mem_rsp_valid)
                              && (arrival_seq + 4'd1 == request_seq);

  assign hit_now      = tag_hit && offsets_arrived;
  assign resolve_need = resolve_active && !tag_hit;
  assign offset_grant = resolve_need && request_slot;
  assign resolve_step = resolve_active && (tag_hit ? !offset_in_progress : request_slot);
  assign resolve_seq  = tag_hit ? last_seq : request_seq;
  assign kept_start   = kept_word[resolve_start_index];
  assign kept_end     = kept_word[resolve_end_index];

  // edge request
  logic        issue_active;
  logic        issue_prepare;
  logic [28:0] issue_burst;
  logic [2:0]  issue_first_low;
  logic [31:0] issue_end;
  logic [28:0] issue_last;
  logic        issue_check;
  logic        prepare_has_edges;
  logic [28:0] prepare_last_burst;
  logic        issue_done;
  logic [7:0]  stage_reserved;
  logic        stage_room;

  // The entry's range is copied first and sized in the next cycle, to keep the
  // decrement off the queue read mux.
  assign issue_check        = !issue_active && !issue_prepare && entry_valid[issue_ptr]
                              && start_known[issue_ptr] && end_known[issue_ptr]
                              && !entry_checked[issue_ptr];
  assign prepare_has_edges  = issue_end > {issue_burst, issue_first_low};
  assign prepare_last_burst = 29'((issue_end - 32'd1) >> 3);
  assign stage_room         = stage_reserved <= 8'd124;
  assign edge_grant         = issue_active && stage_room && request_slot && !resolve_need;
  assign issue_done         = edge_grant && (issue_burst == issue_last);

  // staging read
  logic [6:0]  write_ptr;
  logic [6:0]  read_ptr;
  logic [7:0]  stage_filled;
  logic        read_started;
  logic [28:0] read_burst;
  logic [1:0]  read_beat;
  logic [31:0] word_low;
  logic [31:0] word_high;
  logic        low_in_range;
  logic        high_in_range;
  logic        last_beat;
  logic        head_empty;
  logic [2:0]  beat_occupancy;
  logic        read_issue;

  logic        read1_valid;
  logic        read1_low;
  logic        read1_high;
  logic        read1_heavy;
  logic [31:0] read1_distance;
  logic        read2_valid;
  logic        read2_low;
  logic        read2_high;
  logic        read2_heavy;
  logic [31:0] read2_distance;

  logic                  beat_push;
  logic                  beat_pop;
  logic [BEAT_WIDTH-1:0] beat_push_data;
  logic [BEAT_WIDTH-1:0] beat_head;
  logic                  beat_empty;
  logic                  beat_full;
  logic [2:0]            beat_count;

  assign word_low      = read_started ? {read_burst, read_beat, 1'b0}
                                      : {first_word[head_ptr][31:3], 3'd0};
  assign word_high     = {word_low[31:1], 1'b1};
  assign low_in_range  = (word_low >= first_word[head_ptr]) && (word_low < end_word[head_ptr]);
  assign high_in_range = (word_high >= first_word[head_ptr]) && (word_high < end_word[head_ptr]);
  assign last_beat     = (word_low[31:3] == last_burst[head_ptr]) && (word_low[2:1] == 2'd3);
  assign head_empty    = entry_valid[head_ptr] && entry_checked[head_ptr]
                         && !entry_has_edges[head_ptr];

  assign beat_occupancy = {2'd0, read1_valid} + {2'd0, read2_valid} + beat_count;
  assign read_issue     = entry_valid[head_ptr] && entry_has_edges[head_ptr] && (stage_filled != 8'd0)
                          && (beat_occupancy < 3'(BEAT_SLOTS)) && !beat_full;

  assign stage_wen   = edge_beat;
  assign stage_waddr = write_ptr;
  assign stage_wdata = mem_rsp_data;
  assign stage_ren   = read_issue;
  assign stage_raddr = read_ptr;

  // per-entry events
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_alloc[e]   = pop_accept && (alloc_ptr == 2'(e));
      entry_resolve[e] = resolve_step && (resolve_ptr == 2'(e));
      entry_check[e]   = issue_prepare && (issue_ptr == 2'(e));
      entry_free[e]    = (head_ptr == 2'(e)) && (head_empty || (read_issue && last_beat));

      start_arrive[e] = start_waiting[e] && offset_beat && (start_seq[e] == arrival_seq)
                        && (start_index[e][2:1] == rsp_beat);
      end_arrive[e]   = end_waiting[e] && offset_beat && (end_seq[e] == arrival_seq)
                        && (end_index[e][2:1] == rsp_beat);

      start_capture[e] = start_arrive[e] || (entry_resolve[e] && !resolve_second && hit_now);
      end_capture[e]   = end_arrive[e] || (entry_resolve[e] && resolve_finish && hit_now);

      if (start_arrive[e]) begin
        start_value[e] = start_index[e][0] ? mem_rsp_data[63:32] : mem_rsp_data[31:0];
      end else begin
        start_value[e] = kept_start;
      end
      if (end_arrive[e]) begin
        end_value[e] = end_index[e][0] ? mem_rsp_data[63:32] : mem_rsp_data[31:0];
      end else begin
        end_value[e] = kept_end;
      end
    end
  end

  // context flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_resolved  <= '0;
      start_known     <= '0;
      end_known       <= '0;
      start_waiting   <= '0;
      end_waiting     <= '0;
      entry_checked   <= '0;
      entry_has_edges <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_alloc[e]) begin
          entry_valid[e]     <= 1'b1;
          entry_resolved[e]  <= 1'b0;
          start_known[e]     <= 1'b0;
          end_known[e]       <= 1'b0;
          start_waiting[e]   <= 1'b0;
          end_waiting[e]     <= 1'b0;
          entry_checked[e]   <= 1'b0;
          entry_has_edges[e] <= 1'b0;
        end
        if (entry_free[e]) begin
          entry_valid[e] <= 1'b0;
        end

        if (entry_resolve[e]) begin
          if (!resolve_second && !hit_now) begin
            start_waiting[e] <= 1'b1;
          end
          if (resolve_finish) begin
            entry_resolved[e] <= 1'b1;
            if (!hit_now) begin
              end_waiting[e] <= 1'b1;
            end
          end
        end

        if (start_capture[e]) begin
          start_known[e]   <= 1'b1;
          start_waiting[e] <= 1'b0;
        end
        if (end_capture[e]) begin
          end_known[e]   <= 1'b1;
          end_waiting[e] <= 1'b0;
        end

        if (entry_check[e]) begin
          entry_checked[e]   <= 1'b1;
          entry_has_edges[e] <= prepare_has_edges;
        end
      end
    end
  end

  // context storage
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_alloc[e]) begin
        entry_vertex[e]   <= pop_vertex;
        entry_distance[e] <= pop_distance;
        entry_heavy[e]    <= pop_heavy;
      end
      if (entry_resolve[e]) begin
        end_seq[e]   <= resolve_seq;
        end_index[e] <= resolve_end_index;
        if (!resolve_second) begin
          start_seq[e]   <= resolve_seq;
          start_index[e] <= resolve_start_index;
        end
      end
      if (start_capture[e]) begin
        first_word[e] <= start_value[e];
      end
      if (end_capture[e]) begin
        end_word[e] <= end_value[e];
      end
      if (entry_check[e]) begin
        last_burst[e] <= prepare_last_burst;
      end
    end
  end

  // kept offset burst
  always_ff @(posedge clk) begin
    if (offset_beat) begin
      kept_word[{rsp_beat, 1'b0}] <= mem_rsp_data[31:0];
      kept_word[{rsp_beat, 1'b1}] <= mem_rsp_data[63:32];
    end
  end

  // queue pointers and offset requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr      <= '0;
      resolve_ptr    <= '0;
      head_ptr       <= '0;
      resolve_second <= 1'b0;
      last_tag_valid <= 1'b0;
      last_tag       <= '0;
      last_seq       <= '0;
      request_seq    <= '0;
    end else begin
      if (pop_accept) begin
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (|entry_free) begin
        head_ptr <= head_ptr + 2'd1;
      end

      if (resolve_step) begin
        resolve_second <= !resolve_finish;
        if (resolve_finish) begin
          resolve_ptr <= resolve_ptr + 2'd1;
        end
      end

      if (offset_grant) begin
        last_tag    <= resolve_tag;
        last_seq    <= request_seq;
        request_seq <= request_seq + 4'd1;
      end
      if (clear) begin
        last_tag_valid <= 1'b0;
      end else if (offset_grant) begin
        last_tag_valid <= 1'b1;
      end
    end
  end

  // edge requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr       <= '0;
      issue_active    <= 1'b0;
      issue_prepare   <= 1'b0;
      issue_burst     <= '0;
      issue_first_low <= '0;
      issue_end       <= '0;
      issue_last      <= '0;
    end else begin
      if (issue_check) begin
        issue_prepare   <= 1'b1;
        issue_burst     <= first_word[issue_ptr][31:3];
        issue_first_low <= first_word[issue_ptr][2:0];
        issue_end       <= end_word[issue_ptr];
      end else if (issue_prepare) begin
        issue_prepare <= 1'b0;
        issue_active  <= prepare_has_edges;
        issue_last    <= prepare_last_burst;
        if (!prepare_has_edges) begin
          issue_ptr <= issue_ptr + 2'd1;
        end
      end else if (issue_done) begin
        issue_active <= 1'b0;
        issue_ptr    <= issue_ptr + 2'd1;
      end else if (edge_grant) begin
        issue_burst <= issue_burst + 29'd1;
      end
    end
  end

  // request registers and credits
  // The base is added one cycle after the grant, so the grant logic and the
  // 27-bit add sit in separate cycles.
  logic        request_valid;
  logic        request_offset;
  logic [26:0] request_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_offset <= 1'b0;
      request_index  <= '0;
      mem_req_valid  <= 1'b0;
      mem_req_addr   <= '0;
      mem_credits    <= MEM_CREDITS;
    end else begin
      request_valid  <= track_push;
      request_offset <= offset_grant;
      if (offset_grant) begin
        request_index <= {14'd0, resolve_tag};
      end else begin
        request_index <= issue_burst[26:0];
      end

      mem_req_valid <= request_valid;
      if (request_valid) begin
        mem_req_addr <= (request_offset ? row_base : edge_base) + request_index;
      end

      mem_credits <= mem_credits - {2'd0, track_push} + {2'd0, mem_req_credit};
    end
  end

  sssp_fifo #(
    .WIDTH (1),
    .DEPTH (OUTSTANDING)
  ) track_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (track_push),
    .push_data (offset_grant),
    .pop       (track_pop),
    .head      (track_head),
    .empty     (track_empty),
    .full      (track_full),
    .count     (track_count)
  );

  // response beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_beat     <= '0;
      arrival_seq  <= '0;
      write_ptr    <= '0;
      error_orphan <= 1'b0;
    end else begin
      if (rsp_accept) begin
        rsp_beat <= rsp_beat + 2'd1;
      end
      if (track_pop && track_head) begin
        arrival_seq <= arrival_seq + 4'd1;
      end
      if (edge_beat) begin
        write_ptr <= write_ptr + 7'd1;
      end
      error_orphan <= mem_rsp_valid && track_empty;
    end
  end

  // staging occupancy
  // A beat written in cycle t reaches the macro at the end of t+1. The filled
  // count shows it from t+1, and a read issued then reaches the macro at t+2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_filled   <= '0;
      stage_reserved <= '0;
    end else begin
      stage_filled   <= stage_filled + {7'd0, edge_beat} - {7'd0, read_issue};
      stage_reserved <= stage_reserved + {5'd0, edge_grant, 2'd0} - {7'd0, read_issue};
    end
  end

  // staging read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr     <= '0;
      read_started <= 1'b0;
      read_burst   <= '0;
      read_beat    <= '0;
    end else if (read_issue) begin
      read_ptr     <= read_ptr + 7'd1;
      read_started <= !last_beat;
      if (!read_started) begin
        read_burst <= first_word[head_ptr][31:3];
        read_beat  <= 2'd1;
      end else begin
        read_beat <= read_beat + 2'd1;
        if (read_beat == 2'd3) begin
          read_burst <= read_burst + 29'd1;
        end
      end
    end
  end

  // read data pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid    <= 1'b0;
      read1_low      <= 1'b0;
      read1_high     <= 1'b0;
      read1_heavy    <= 1'b0;
      read1_distance <= '0;
      read2_valid    <= 1'b0;
      read2_low      <= 1'b0;
      read2_high     <= 1'b0;
      read2_heavy    <= 1'b0;
      read2_distance <= '0;
    end else begin
      read1_valid    <= read_issue;
      read1_low      <= low_in_range;
      read1_high     <= high_in_range;
      read1_heavy    <= entry_heavy[head_ptr];
      read1_distance <= entry_distance[head_ptr];
      read2_valid    <= read1_valid;
      read2_low      <= read1_low;
      read2_high     <= read1_high;
      read2_heavy    <= read1_heavy;
      read2_distance <= read1_distance;
    end
  end

  // beats ahead of the lanes
  // Reads are issued only while the beats already in flight fit, so a push never
  // finds the FIFO full.
  assign beat_push      = read2_valid && (read2_low || read2_high);
  assign beat_push_data = {read2_high, read2_low, read2_heavy, read2_distance, stage_rdata};

  sssp_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (BEAT_SLOTS)
  ) beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_push),
    .push_data (beat_push_data),
    .pop       (beat_pop),
    .head      (beat_head),
    .empty     (beat_empty),
    .full      (beat_full),
    .count     (beat_count)
  );

  // relax lanes
  logic [1:0]        beat_in_range;
  logic              beat_heavy;
  logic [31:0]       beat_distance;
  logic [1:0][31:0]  beat_data;
  logic [1:0]        update_valid;
  logic [1:0]        update_remote;
  logic [1:0][14:0]  update_vertex;
  logic [1:0][31:0]  update_distance;
  logic [1:0]        update_drain;
  logic [1:0]        lane_relaxed;
  logic [1:0]        lane_error_sum;
  logic [1:0]        lane_error_dest;
  logic [1:0]        xbar_grant;
  logic [2:0]        xbar_credits;

  // Lane 1 gets the crossbar port only when lane 0 has no remote update, and the
  // beat waits until both lanes are free.
  assign xbar_grant[0]   = update_valid[0] && update_remote[0] && (xbar_credits != 3'd0);
  assign xbar_grant[1]   = update_valid[1] && update_remote[1] && (xbar_credits != 3'd0)
                           && !(update_valid[0] && update_remote[0]);
  assign update_drain[0] = update_remote[0] ? xbar_grant[0] : (update_valid[0] && lane_ready[0]);
  assign update_drain[1] = update_remote[1] ? xbar_grant[1] : (update_valid[1] && lane_ready[1]);
  assign {beat_in_range, beat_heavy, beat_distance, beat_data} = beat_head;

  assign beat_pop        = !beat_empty && (!update_valid[0] || update_drain[0])
                           && (!update_valid[1] || update_drain[1]);

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    sssp_relax_lane relax_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .slice_id        (slice_id),
      .delta_log2      (delta_log2),
      .load            (beat_pop),
      .edge_valid      (beat_in_range[lane]),
      .edge_word       (beat_data[lane]),
      .source_distance (beat_distance),
      .heavy           (beat_heavy),
      .drain           (update_drain[lane]),
      .update_valid    (update_valid[lane]),
      .update_remote   (update_remote[lane]),
      .update_vertex   (update_vertex[lane]),
      .update_distance (update_distance[lane]),
      .relaxed         (lane_relaxed[lane]),
      .error_sum       (lane_error_sum[lane]),
      .error_dest      (lane_error_dest[lane])
    );

    assign lane_valid[lane]    = update_valid[lane] && !update_remote[lane];
    assign lane_vertex[lane]   = update_vertex[lane][11:0];
    assign lane_distance[lane] = update_distance[lane];
  end

  // crossbar port
  assign xbar_out_valid    = |xbar_grant;
  assign xbar_out_vertex   = xbar_grant[0] ? update_vertex[0] : update_vertex[1];
  assign xbar_out_distance = xbar_grant[0] ? update_distance[0] : update_distance[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_credits <= XBAR_CREDITS;
    end else begin
      xbar_credits <= xbar_credits - {2'd0, xbar_out_valid} + {2'd0, xbar_out_credit};
    end
  end

  // status
  assign relax      = {1'b0, lane_relaxed[0]} + {1'b0, lane_relaxed[1]};
  assign error_sum  = |lane_error_sum;
  assign error_dest = |lane_error_dest;

  assign busy = (|entry_valid) || (track_count != 6'd0) || request_valid || mem_req_valid
                || (stage_filled != 8'd0) || read1_valid || read2_valid || !beat_empty
                || (|update_valid);

endmodule
