// HBM controller model for the tile testbench, both pseudo-channels
//
// Every accepted burst is looked up in the memory image and returned as four
// beats on its lane, in request order per lane, with the last beat 23 to 192
// cycles after acceptance. Each request is checked against the tile's rules.
// The test program sets the knobs below by hierarchical reference.
module sssp_tb_hbm #(
  parameter int WINDOW_WORDS = 1 << 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         mem_req0_valid,
  output logic         mem_req0_ready,
  input  logic [26:0]  mem_req0_addr,
  input  logic [2:0]   mem_req0_lane,
  input  logic         mem_req1_valid,
  output logic         mem_req1_ready,
  input  logic [26:0]  mem_req1_addr,
  input  logic [2:0]   mem_req1_lane,
  output logic [7:0]   mem_rsp_valid,
  output logic [511:0] mem_rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] POISON = 32'hDEADBEEF;
  localparam int LANE_BURSTS = 32;
  localparam int MARKERS = 10;

  // knobs
  int          stall_percent = 25;
  int          latency_low = 23;
  int          latency_high = 96;
  logic [31:0] window_base = 32'h0;
  logic [31:0] row_base = 32'h0;
  bit          row_check = 1'b0;
  logic [26:0] marker_burst [MARKERS] = '{default: '1};
  logic [31:0] random_state = 32'h1234_5678;

  // statistics
  longint      accepted [2];
  longint      beats;
  longint      marker_gap [MARKERS] = '{default: -1};
  longint      marker_cycle [MARKERS] = '{default: -1};
  longint      last_beat_cycle;

  logic [31:0] memory [WINDOW_WORDS];

  typedef struct {
    logic [255:0] data;
    longint       accept;
    longint       last;
  } burst_t;

  burst_t      lane_queue [8][$];
  longint      lane_last [8];
  longint      orphan_at [8][$];
  logic        rst_seen_low;
  int          low_edges = 0;

  logic        held_valid [2];
  logic [26:0] held_addr [2];
  logic [2:0]  held_lane [2];

  // failure and random numbers
  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (memory model, cycle %0d)", reason, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // image loading
  task automatic load(string file_name, logic [31:0] base);
    for (int index = 0; index < WINDOW_WORDS; index++) begin
      memory[index] = POISON;
    end
    $readmemh(file_name, memory);
    window_base = base;
  endtask

  function automatic int outstanding_total();
    int total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      total += lane_queue[lane].size();
    end
    return total;
  endfunction

  // Beats of a lane not yet delivered after this edge.
  function automatic int beats_due(int lane, longint now);
    int total = 0;
    foreach (lane_queue[lane][index]) begin
      for (int beat = 0; beat < 4; beat++) begin
        if (lane_queue[lane][index].last - 3 + beat > now) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  // A beat on a lane with nothing outstanding, for the orphan and reset tests.
  function automatic void schedule_orphan(int lane, longint at_cycle);
    orphan_at[lane].push_back(at_cycle);
  endfunction

  // request checks and scheduling
  function automatic void accept(int port, logic [26:0] address, logic [2:0] lane, longint now);
    logic [31:0] offset;
    logic [31:0] row_burst;
    burst_t      burst;
    longint      latency;

    // The reset takes two edges through the synchronizer and the reset
    // register, so the request register may still hold a request until then.
    if (!rst_n && low_edges > 2) begin
      fail($sformatf("request on port %0d while rst_n is low", port));
    end
    if (lane[1] != port[0]) begin
      fail($sformatf("lane %0d requested on pseudo-channel %0d", lane, port));
    end

    offset = ({address, 5'b0} - window_base) >> 2;
    if (offset > WINDOW_WORDS - 8) begin
      fail($sformatf("lane %0d burst 0x%07x is outside the memory window", lane, address));
    end
    for (int word = 0; word < 8; word++) begin
      burst.data[32*word+:32] = memory[offset+word];
      if (memory[offset+word] == POISON) begin
        fail($sformatf("lane %0d burst 0x%07x is outside the memory image", lane, address));
      end
    end

    // Row bursts of a slice's own vertices, plus the one after its last vertex.
    row_burst = 32'(address) - (row_base >> 5);
    if (row_check && row_burst <= 32'd4096 && row_burst / 512 != 32'(lane)
        && row_burst != 32'(lane) * 512 + 512) begin
      fail($sformatf("lane %0d fetched row burst %0d of another slice", lane, row_burst));
    end

    for (int marker = 0; marker < MARKERS; marker++) begin
      if (address == marker_burst[marker] && marker_gap[marker] < 0) begin
        marker_gap[marker] = now - last_beat_cycle;
        marker_cycle[marker] = now;
      end
    end

    latency = longint'(latency_low) + longint'(next_random() % (latency_high - latency_low + 1));
    burst.accept = now;
    burst.last = now + latency;
    if (burst.last < lane_last[lane] + 4) begin
      burst.last = lane_last[lane] + 4;
    end
    if (burst.last > now + 192) begin
      fail($sformatf("lane %0d cannot be served within 192 cycles", lane));
    end
    lane_last[lane] = burst.last;
    lane_queue[lane].push_back(burst);
    if (beats_due(lane, now) > 4 * LANE_BURSTS) begin
      fail($sformatf("lane %0d has %0d beats outstanding, more than the staging SRAM holds",
                     lane, beats_due(lane, now)));
    end
    accepted[port]++;
  endfunction

  initial begin
    mem_req0_ready = 1'b0;
    mem_req1_ready = 1'b0;
    mem_rsp_valid = '0;
    mem_rsp_data = '0;
    accepted[0] = 0;
    accepted[1] = 0;
    beats = 0;
    last_beat_cycle = 0;
    rst_seen_low = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_last[lane] = 0;
    end
    for (int port = 0; port < 2; port++) begin
      held_valid[port] = 1'b0;
    end
  end

  always @(posedge clk) begin
    longint now;
    logic [7:0]   valid;
    logic [511:0] data;
    logic         port_valid [2];
    logic         port_ready [2];
    logic [26:0]  port_addr [2];
    logic [2:0]   port_lane [2];

    now = longint'(cycle) + 1;
    low_edges = rst_n ? 0 : low_edges + 1;
    port_valid[0] = mem_req0_valid;
    port_ready[0] = mem_req0_ready;
    port_addr[0] = mem_req0_addr;
    port_lane[0] = mem_req0_lane;
    port_valid[1] = mem_req1_valid;
    port_ready[1] = mem_req1_ready;
    port_addr[1] = mem_req1_addr;
    port_lane[1] = mem_req1_lane;

    // requests hold until taken
    for (int port = 0; port < 2; port++) begin
      if (held_valid[port] && rst_n && !rst_seen_low) begin
        if (!port_valid[port] || port_addr[port] != held_addr[port]
            || port_lane[port] != held_lane[port]) begin
          fail($sformatf("port %0d request changed before it was taken", port));
        end
      end
      if (port_valid[port] && port_ready[port]) begin
        accept(port, port_addr[port], port_lane[port], now);
      end
      held_valid[port] = port_valid[port] && !port_ready[port];
      held_addr[port] = port_addr[port];
      held_lane[port] = port_lane[port];
    end
    rst_seen_low = !rst_n;

    // beats for the next edge
    valid = '0;
    data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_queue[lane].size() > 0 && lane_queue[lane][0].last - 3 <= now + 1) begin
        int beat;
        beat = int'(now + 1 - (lane_queue[lane][0].last - 3));
        valid[lane] = 1'b1;
        data[64*lane+:64] = lane_queue[lane][0].data[64*beat+:64];
        if (beat == 3) begin
          void'(lane_queue[lane].pop_front());
        end
        beats++;
        last_beat_cycle = now + 1;
      end
      if (orphan_at[lane].size() > 0 && orphan_at[lane][0] == now + 1) begin
        void'(orphan_at[lane].pop_front());
        if (valid[lane]) begin
          fail($sformatf("orphan beat planned on busy lane %0d", lane));
        end
        valid[lane] = 1'b1;
        data[64*lane+:64] = {next_random(), next_random()};
      end
    end
    mem_rsp_valid <= valid;
    mem_rsp_data <= data;

    mem_req0_ready <= (next_random() % 100) >= 32'(stall_percent);
    mem_req1_ready <= (next_random() % 100) >= 32'(stall_percent);
  end

endmodule
