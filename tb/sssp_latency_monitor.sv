// End-to-end latency monitors of the tile, in a build of their own
//
// The sign-off bench must not look inside the tile, so these monitors sit in
// a separate top, sssp_latency_top, that instantiates the tile testbench and
// watches the slices' and the top's registers by name. Both latencies are
// counted as the specification numbers them: the cycle in which the first
// register holds the update or the idle flag is cycle 1, so the figure is the
// cycle of the last event minus the first, plus one. The limit is 12 cycles
// (+latency_limit=N changes all six, +<figure>_limit=N one of them, to show
// that a monitor can fail).
module sssp_latency_top;

  sssp_tile_tb tb ();
  sssp_latency_monitor monitor ();

endmodule

module sssp_latency_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  int limit = 12;
  string names [3] = '{"update_latency_local", "update_latency_remote", "advance_latency"};
  string modes [2] = '{"list", "rescan"};
  int limits [3][2];

  // An update is tracked by its identity, not by its place in a pipeline:
  // destination slice, local vertex and distance, with its source slice and
  // lane. Its stage says how far it has been seen. It meets no contention when
  // every place it passes is empty as it enters (crossbar input stage,
  // landing FIFO, and its bank's queue, read and compare stages), no other
  // crossbar head asks for its output, and no other source or later update
  // for its bank or vertex joins it. Only those updates are held to the limit.
  typedef enum int {LEFT, STAGE, CROSSED, ACCEPTED} stage_t;

  typedef struct {
    int     source;
    int     lane;
    bit     remote;
    int     slice;
    int     vertex;
    logic [31:0] distance;
    stage_t stage;
    bit     contended;
    string  why;
    longint left;
    longint pushed;
    longint head_first;
    longint popped;
    longint arrived;
    longint accepted;
  } update_t;

  update_t pending [$];
  int      input_order [8][$];

  // worst case, events, and uncontended events without a write, by kind and mode
  // kind 0: local update, 1: remote update, 2: advance; mode 0: list, 1: rescan
  int      worst [3][2];
  int      events [3][2];
  int      contended_count [2];
  int      unimproved [2];
  bit      reported = 1'b0;

  longint  cycle = 0;

  // per-slice signals
  logic [7:0][1:0]       lane_valid;
  logic [7:0][1:0]       lane_remote;
  logic [7:0][1:0]       lane_drain;
  logic [7:0][1:0][14:0] lane_vertex;
  logic [7:0][1:0][31:0] lane_distance;
  logic [7:0][3:0]       bank_write;
  logic [7:0][3:0]       bank_compare;
  logic [7:0][3:0][9:0]  bank_key;
  logic [7:0][3:0][31:0] bank_distance;
  logic [7:0][3:0]       bank_idle;
  logic [7:0][3:0][2:0]  bank_hit;
  logic [7:0]            clearing;
  logic [7:0]            arrive_valid;
  logic [7:0][11:0]      arrive_vertex;
  logic [7:0][31:0]      arrive_distance;
  logic [7:0]            arrive_bypass;
  logic [7:0]            rescan;
  logic [7:0]            pop_valid;
  logic [7:0][31:0]      pop_distance;
  logic [7:0][4:0]       delta_log2;
  logic [7:0]            command_valid;
  logic [7:0][1:0]       command;

  for (genvar k = 0; k < 8; k++) begin : g_slice
    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign lane_valid[k][l]    = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_fetch.update_valid[l];
      assign lane_remote[k][l]   = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_fetch.update_remote[l];
      assign lane_vertex[k][l]   = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_fetch.update_vertex[l];
      assign lane_distance[k][l] = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_fetch.update_distance[l];
      assign lane_drain[k][l]    = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_fetch.update_drain[l];
    end
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign bank_write[k][b]    = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.bank[b].pipeline.write;
      assign bank_compare[k][b]  = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.bank[b].pipeline.compare_valid
                                   && !sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.bank[b].pipeline.flush;
      assign bank_key[k][b]      = {sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.bank[b].pipeline.compare_slot,
                                    sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.bank[b].pipeline.compare_word};
      assign bank_distance[k][b] = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.bank[b].pipeline.compare_distance;
      assign bank_idle[k][b]     = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.bank[b].pipeline.queue_empty
                                   && !sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.bank[b].pipeline.read_stage_valid
                                   && !sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.bank[b].pipeline.compare_valid;
      assign bank_hit[k][b]      = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.bank[b].source_hit;
    end
    assign clearing[k]        = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.clearing
                                || sssp_latency_top.tb.dut.g_slice[k].u_slice.u_update.clear_start;
    assign arrive_valid[k]    = sssp_latency_top.tb.dut.g_slice[k].u_slice.xbar_in_valid_q;
    assign arrive_vertex[k]   = sssp_latency_top.tb.dut.g_slice[k].u_slice.xbar_in_vertex_q;
    assign arrive_distance[k] = sssp_latency_top.tb.dut.g_slice[k].u_slice.xbar_in_distance_q;
    assign arrive_bypass[k]   = sssp_latency_top.tb.dut.g_slice[k].u_slice.landing_bypass
                                && sssp_latency_top.tb.dut.g_slice[k].u_slice.land_ready;
    assign rescan[k]          = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_bucket.rescan;
    assign pop_valid[k]       = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_bucket.pop_valid;
    assign pop_distance[k]    = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_bucket.pop_distance;
    assign delta_log2[k]      = sssp_latency_top.tb.dut.g_slice[k].u_slice.u_bucket.delta_log2;
    assign command_valid[k]   = sssp_latency_top.tb.dut.g_slice[k].u_slice.cmd_valid_q;
    assign command[k]         = sssp_latency_top.tb.dut.g_slice[k].u_slice.cmd_q;
  end

  // crossbar and bucket control
  logic [7:0]       input_push;
  logic [7:0][14:0] input_vertex;
  logic [7:0][31:0] input_distance;
  logic [7:0]       input_empty;
  logic [7:0]       head_valid;
  logic [7:0][7:0]  head_target;
  logic [7:0][14:0] head_vertex;
  logic [7:0][31:0] head_distance;
  logic [7:0]       input_pop;
  logic [7:0]       output_credit;
  logic [7:0]       slice_idle;
  logic [7:0]       pending_valid;
  logic [7:0][31:0] pending_bucket;
  logic             xbar_empty;
  logic             mem_empty;
  logic             advance;
  logic [31:0]      next_bucket;
  logic             run_reset;

  assign input_push     = sssp_latency_top.tb.dut.u_xbar.in_valid;
  assign input_vertex   = sssp_latency_top.tb.dut.u_xbar.in_vertex;
  assign input_distance = sssp_latency_top.tb.dut.u_xbar.in_distance;
  assign input_empty    = sssp_latency_top.tb.dut.u_xbar.stage_empty;
  assign head_valid     = sssp_latency_top.tb.dut.u_xbar.head_valid;
  assign head_target    = sssp_latency_top.tb.dut.u_xbar.head_target;
  assign head_vertex    = sssp_latency_top.tb.dut.u_xbar.head_vertex;
  assign head_distance  = sssp_latency_top.tb.dut.u_xbar.head_distance;
  assign input_pop      = sssp_latency_top.tb.dut.u_xbar.pop;
  assign output_credit  = sssp_latency_top.tb.dut.u_xbar.has_credit;
  assign slice_idle     = sssp_latency_top.tb.dut.slice_idle;
  assign pending_valid  = sssp_latency_top.tb.dut.slice_pending_valid;
  assign pending_bucket = sssp_latency_top.tb.dut.slice_pending;
  assign xbar_empty     = sssp_latency_top.tb.dut.xbar_empty;
  assign mem_empty      = sssp_latency_top.tb.dut.mem_empty;
  assign advance        = sssp_latency_top.tb.dut.u_bucket_ctrl.advance;
  assign next_bucket    = sssp_latency_top.tb.dut.u_bucket_ctrl.minimum;
  assign run_reset      = !sssp_latency_top.tb.dut.core_rst_n;

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (test %s, run %s, cycle %0d, time %0t)", reason, sssp_latency_top.tb.test_name,
             sssp_latency_top.tb.run_name, cycle, $time);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic string trace(update_t update);
    string text;
    string kind;
    kind = "local";
    if (update.remote) begin
      kind = "remote";
    end
    text = $sformatf("slice %0d lane %0d %s update of slice %0d vertex %0d distance %0d: left its lane in cycle %0d",
                     update.source, update.lane, kind, update.slice, update.vertex, update.distance, update.left);
    if (update.remote) begin
      text = {text, $sformatf(", crossbar input %0d, head %0d, granted %0d, slice pin %0d", update.pushed,
                              update.head_first, update.popped, update.arrived)};
    end
    text = {text, $sformatf(", accepted by the update unit %0d", update.accepted)};
    return text;
  endfunction

  int reasons [string];

  function automatic void contend(int index, string why);
    if (!pending[index].contended) begin
      pending[index].contended = 1'b1;
      pending[index].why = why;
      if (reasons.exists(why)) begin
        reasons[why]++;
      end else begin
        reasons[why] = 1;
      end
    end
  endfunction

  // Whether the bank of an update just accepted is free: nothing queued, no
  // read or compare in its pipeline, no clear and no other source in the
  // same cycle, and no earlier update to the same vertex still in the queue.
  function automatic void check_bank(int index);
    int slice;
    int bank;
    slice = pending[index].slice;
    bank = pending[index].vertex & 3;
    if (!bank_idle[slice][bank]) contend(index, "bank busy");
    if (clearing[slice]) contend(index, "bank clearing");
    if ($countones(bank_hit[slice][bank]) > 1) contend(index, "another source to the bank");
    foreach (pending[other]) begin
      if (other != index && pending[other].stage == ACCEPTED && pending[other].slice == slice
          && pending[other].vertex == pending[index].vertex) begin
        contend(other, "a later update to the vertex");
        contend(index, "an earlier update to the vertex");
      end
    end
  endfunction

  // An update counts for rescan mode when the slice that sends it or the one
  // that writes it is in rescan mode.
  function automatic int mode_of(update_t update);
    return (rescan[update.source] || rescan[update.slice]) ? 1 : 0;
  endfunction

  function automatic int find(int slice, int vertex, logic [31:0] distance, stage_t stage);
    foreach (pending[index]) begin
      if (pending[index].stage == stage && pending[index].slice == slice && pending[index].vertex == vertex
          && pending[index].distance == distance) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void record(int kind, int mode, int value, string what);
    events[kind][mode]++;
    if (value > worst[kind][mode]) begin
      worst[kind][mode] = value;
    end
    if (value > limits[kind][mode]) begin
      fail($sformatf("%s took %0d cycles, more than %0d", what, value, limits[kind][mode]));
    end
  endfunction

  // advance state
  longint idle_since = -1;
  longint advance_start;
  logic [31:0] advance_bucket;
  bit [7:0] waiting_pop;
  bit [7:0] command_seen;

  initial begin
    void'($value$plusargs("latency_limit=%d", limit));
    limits = '{'{limit, limit}, '{limit, limit}, '{limit, limit}};
    void'($value$plusargs("update_latency_local_list_limit=%d", limits[0][0]));
    void'($value$plusargs("update_latency_local_rescan_limit=%d", limits[0][1]));
    void'($value$plusargs("update_latency_remote_list_limit=%d", limits[1][0]));
    void'($value$plusargs("update_latency_remote_rescan_limit=%d", limits[1][1]));
    void'($value$plusargs("advance_latency_list_limit=%d", limits[2][0]));
    void'($value$plusargs("advance_latency_rescan_limit=%d", limits[2][1]));
    $display("INFO latency limits: local %0d/%0d, remote %0d/%0d, advance %0d/%0d (list/rescan)", limits[0][0],
             limits[0][1], limits[1][0], limits[1][1], limits[2][0], limits[2][1]);
    foreach (worst[kind, mode]) begin
      worst[kind][mode] = 0;
      events[kind][mode] = 0;
    end
    contended_count = '{0, 0};
    unimproved = '{0, 0};
  end

  // Every signal is sampled in the middle of the cycle, after the edge that
  // loaded it.
  always @(negedge sssp_latency_top.tb.clk) begin
    cycle = longint'(sssp_latency_top.tb.cycle);
    if (run_reset) begin
      pending.delete();
      foreach (input_order[i]) input_order[i].delete();
      idle_since = -1;
      waiting_pop = '0;
    end else begin
      observe_updates();
      observe_advance();
    end
  end

  function automatic void rebuild_inputs();
    for (int i = 0; i < 8; i++) begin
      input_order[i].delete();
    end
    foreach (pending[index]) begin
      if (pending[index].stage == STAGE) begin
        input_order[pending[index].source].push_back(index);
      end
    end
  endfunction

  task automatic observe_updates();
    // writes and compares first, since an update accepted in this cycle cannot reach them
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_compare[k][b]) begin
          int vertex;
          int index;
          vertex = {bank_key[k][b][9:8], bank_key[k][b][7:0], 2'(b)};
          index = find(k, vertex, bank_distance[k][b], ACCEPTED);
          if (index >= 0) begin
            if (!pending[index].contended) begin
              if (bank_write[k][b]) begin
                record(pending[index].remote, mode_of(pending[index]), int'(cycle - pending[index].left) + 1,
                       trace(pending[index]));
              end else begin
                unimproved[mode_of(pending[index])]++;
              end
            end else begin
              contended_count[mode_of(pending[index])]++;
            end
            pending.delete(index);
          end
        end
      end
    end

    // updates that waited too long without any contention seen
    foreach (pending[index]) begin
      if (!pending[index].contended
          && cycle - pending[index].left + 1 > limits[pending[index].remote][mode_of(pending[index])]) begin
        fail($sformatf("%s, and no bank compare by cycle %0d", trace(pending[index]), cycle));
      end
    end
    for (int index = pending.size() - 1; index >= 0; index--) begin
      if (cycle - pending[index].left > 2000) begin
        pending.delete(index);
      end
    end

    // arrivals at the destination slice pin, through the landing FIFO bypass
    for (int k = 0; k < 8; k++) begin
      if (arrive_valid[k]) begin
        int index;
        index = find(k, int'(arrive_vertex[k]), arrive_distance[k], CROSSED);
        if (index >= 0) begin
          pending[index].arrived = cycle;
          pending[index].accepted = cycle;
          pending[index].stage = ACCEPTED;
          if (!arrive_bypass[k]) begin
            contend(index, "landing FIFO in use");
          end else begin
            check_bank(index);
          end
        end
      end
    end

    // Indices into pending move when entries are deleted, so the order of
    // each crossbar input is rebuilt from the stage of every update.
    rebuild_inputs();

    // crossbar heads: the update must be the only head for its output, with credit, and leave at once
    for (int i = 0; i < 8; i++) begin
      if (head_valid[i] && input_order[i].size() > 0) begin
        int index;
        int target;
        index = input_order[i][0];
        target = $clog2(head_target[i]);
        if (pending[index].head_first < 0) begin
          pending[index].head_first = cycle;
        end
        if (head_vertex[i] != 15'(pending[index].slice * 4096 + pending[index].vertex)
            || head_distance[i] != pending[index].distance) begin
          contend(index, "crossbar head holds another update");
        end
        for (int j = 0; j < 8; j++) begin
          if (j != i && head_valid[j] && head_target[j] == head_target[i]) begin
            contend(index, "another head for the same output");
          end
        end
        if (!output_credit[target]) begin
          contend(index, "no landing credit");
        end
        if (input_pop[i]) begin
          pending[index].popped = cycle;
          pending[index].stage = CROSSED;
          input_order[i].delete(0);
        end else begin
          contend(index, "waited at the crossbar head");
        end
      end
    end

    // pushes into the crossbar inputs from the slice pin registers
    for (int i = 0; i < 8; i++) begin
      if (input_push[i]) begin
        int index;
        index = -1;
        foreach (pending[candidate]) begin
          if (index < 0 && pending[candidate].stage == LEFT && pending[candidate].remote
              && pending[candidate].source == i
              && 15'(pending[candidate].slice * 4096 + pending[candidate].vertex) == input_vertex[i]
              && pending[candidate].distance == input_distance[i]) begin
            index = candidate;
          end
        end
        if (index >= 0) begin
          pending[index].pushed = cycle;
          pending[index].stage = STAGE;
          if (!input_empty[i]) begin
            contend(index, "crossbar input not empty");
          end
        end
      end
    end

    // updates leaving the lanes
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 2; l++) begin
        if (lane_valid[k][l] && lane_drain[k][l]) begin
          update_t update;
          update.source = k;
          update.lane = l;
          update.remote = lane_remote[k][l];
          update.slice = int'(lane_vertex[k][l][14:12]);
          update.vertex = int'(lane_vertex[k][l][11:0]);
          update.distance = lane_distance[k][l];
          update.stage = update.remote ? LEFT : ACCEPTED;
          update.contended = 1'b0;
          update.why = "";
          update.left = cycle;
          update.pushed = -1;
          update.head_first = -1;
          update.popped = -1;
          update.arrived = -1;
          update.accepted = update.remote ? -1 : cycle;
          pending.push_back(update);
          if (!update.remote) begin
            check_bank(pending.size() - 1);
          end
        end
      end
    end
  endtask

  // The last slice goes idle with nothing in flight at the start of the
  // stretch of all-idle cycles that ends in the advance. Every slice whose
  // head register holds the new bucket must then pop a vertex of it.
  task automatic observe_advance();
    bit all_idle;
    all_idle = (slice_idle == 8'hFF) && xbar_empty && mem_empty;
    if (!all_idle) begin
      idle_since = -1;
    end else if (idle_since < 0) begin
      idle_since = cycle;
    end

    for (int k = 0; k < 8; k++) begin
      if (waiting_pop[k]) begin
        if (command_valid[k] && command[k] == 2'd2) begin
          command_seen[k] = 1'b1;
        end
        if (command_seen[k] && pop_valid[k] && (pop_distance[k] >> delta_log2[k]) == advance_bucket) begin
          waiting_pop[k] = 1'b0;
          record(2, rescan[k], int'(cycle - advance_start) + 1,
                 $sformatf("slice %0d popped bucket %0d in cycle %0d, the tile went idle in cycle %0d", k,
                           advance_bucket, cycle, advance_start));
        end else if (cycle - advance_start + 1 > limits[2][rescan[k]]) begin
          fail($sformatf("slice %0d has not popped bucket %0d by cycle %0d, the tile went idle in cycle %0d", k,
                         advance_bucket, cycle, advance_start));
        end
      end
    end

    if (advance) begin
      if (idle_since < 0) begin
        fail("advance without an idle tile");
      end
      advance_start = idle_since;
      advance_bucket = next_bucket;
      command_seen = '0;
      for (int k = 0; k < 8; k++) begin
        waiting_pop[k] = pending_valid[k] && pending_bucket[k] == next_bucket;
      end
    end
  endtask

  // figures, once the latency test has checked its rescan run

  // The bench loads the next run in the same time step as it counts the
  // last one checked, so the run is taken from the last cycle sampled.
  string sampled_run = "";

  always @(negedge sssp_latency_top.tb.clk) begin
    sampled_run = sssp_latency_top.tb.run_name;
  end

  always @(sssp_latency_top.tb.runs_checked) begin
    if (!reported && sssp_latency_top.tb.test_name == "latency" && sampled_run == "latency_rescan") begin
      reported = 1'b1;
      for (int kind = 0; kind < 3; kind++) begin
        for (int mode = 0; mode < 2; mode++) begin
          $display("INFO %s_%s: %0d events, worst %0d cycles", names[kind], modes[mode], events[kind][mode],
                   worst[kind][mode]);
        end
      end
      $display("INFO updates seen with contention: %0d list, %0d rescan; uncontended without a write: %0d list, %0d rescan",
               contended_count[0], contended_count[1], unimproved[0], unimproved[1]);
      foreach (reasons[why]) begin
        $display("INFO contention first seen as %s: %0d updates", why, reasons[why]);
      end
      for (int kind = 0; kind < 3; kind++) begin
        for (int mode = 0; mode < 2; mode++) begin
          if (events[kind][mode] == 0) begin
            fail($sformatf("monitor %s_%s saw no event", names[kind], modes[mode]));
          end
          $display("FIGURE %s_%s %0d", names[kind], modes[mode], worst[kind][mode]);
        end
      end
    end
  end

  always @(sssp_latency_top.tb.runs_checked) begin
    $display("INFO monitor totals after run %s: local %0d/%0d, remote %0d/%0d, advance %0d/%0d events (list/rescan), worst local %0d/%0d, remote %0d/%0d, advance %0d/%0d",
             sampled_run, events[0][0], events[0][1], events[1][0], events[1][1], events[2][0], events[2][1],
             worst[0][0], worst[0][1], worst[1][0], worst[1][1], worst[2][0], worst[2][1]);
  end

endmodule
