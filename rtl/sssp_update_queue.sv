// The relax queue of one distance bank, a circular FIFO of (key, distance)
// entries with a key match on every entry. An accepted update whose key is
// queued lowers that entry by minimum, and each same-vertex group with no
// queued key takes one new entry at the tail, placed by its leader and holding
// its least distance. The head leaves on issue, and the bank reads the issued
// entry one cycle later through the peek port.
module sssp_update_queue #(
  parameter int DEPTH = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           flush,
  input  logic [2:0]                     source_hit,
  input  logic [2:0]                     source_lead,
  input  logic [2:0][9:0]                source_key,
  input  logic [2:0][31:0]               source_distance,
  input  logic [2:0]                     source_least,
  input  logic [2:0]                     source_join,
  input  logic                           issue,
  output logic                           empty,
  output logic                           room,
  output logic [$clog2(DEPTH)-1:0]       head_index,
  output logic [7:0]                     head_word,
  input  logic [$clog2(DEPTH)-1:0]       peek_index,
  output logic [9:0]                     peek_key,
  output logic [31:0]                    peek_distance
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] entry_valid;
  logic [9:0]       entry_key [DEPTH];
  logic [31:0]      entry_distance [DEPTH];

  logic [INDEX-1:0] head;
  logic [INDEX-1:0] tail;
  logic [COUNT-1:0] count;

  function automatic logic [INDEX-1:0] advance(input logic [INDEX-1:0] index, input logic [1:0] step);
    logic [INDEX+1:0] sum;
    sum = {2'b00, index} + {{INDEX{1'b0}}, step};
    if (sum >= (INDEX+2)'(DEPTH)) begin
      sum = sum - (INDEX+2)'(DEPTH);
    end
    return sum[INDEX-1:0];
  endfunction

  logic [INDEX-1:0] head_one;

  assign head_one = advance(head, 2'd1);
  assign empty = (count == '0);
  assign head_index = head;
  assign head_word = entry_key[head][7:0];
  assign peek_key = entry_key[peek_index];
  assign peek_distance = entry_distance[peek_index];

  // key match
  logic [2:0][DEPTH-1:0] match;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        match[s][e] = source_hit[s] && entry_valid[e] && (entry_key[e] == source_key[s]);
      end
    end
  end

  // Tail positions are decoded from the registered tail, so only the choice
  // among them waits for the key match.
  logic [INDEX-1:0] tail_one;
  logic [INDEX-1:0] tail_two;
  logic [INDEX-1:0] tail_three;
  logic [DEPTH-1:0] at_tail;
  logic [DEPTH-1:0] at_tail_one;
  logic [DEPTH-1:0] at_tail_two;

  assign tail_one = advance(tail, 2'd1);
  assign tail_two = advance(tail, 2'd2);
  assign tail_three = advance(tail, 2'd3);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      at_tail[e] = (tail == INDEX'(e));
      at_tail_one[e] = (tail_one == INDEX'(e));
      at_tail_two[e] = (tail_two == INDEX'(e));
    end
  end

  // new entries
  logic [2:0]            source_new;
  logic [1:0]            new_count;
  logic [2:0][DEPTH-1:0] allocate_by;
  logic [DEPTH-1:0]      allocate;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      source_new[s] = source_lead[s] && source_hit[s] && !(|match[s]);
    end
    new_count = {1'b0, source_new[0]} + {1'b0, source_new[1]} + {1'b0, source_new[2]};
    for (int e = 0; e < DEPTH; e++) begin
      allocate_by[0][e] = source_new[0] && at_tail[e];
      if (source_new[0]) begin
        allocate_by[1][e] = source_new[1] && at_tail_one[e];
      end else begin
        allocate_by[1][e] = source_new[1] && at_tail[e];
      end
      if (source_new[0] && source_new[1]) begin
        allocate_by[2][e] = source_new[2] && at_tail_two[e];
      end else if (source_new[0] || source_new[1]) begin
        allocate_by[2][e] = source_new[2] && at_tail_one[e];
      end else begin
        allocate_by[2][e] = source_new[2] && at_tail[e];
      end
      allocate[e] = allocate_by[0][e] || allocate_by[1][e] || allocate_by[2][e];
    end
  end

  // Every member of a group matches the same entry, so only the group's least
  // source can lower it. Each entry still compares with all three sources in
  // parallel to keep the match and the group minimum off the compare path.
  logic [2:0][2:0]       same_group;
  logic [2:0][DEPTH-1:0] pick;
  logic [DEPTH-1:0]      lower;
  logic [9:0]            allocate_key [DEPTH];
  logic [31:0]           next_distance [DEPTH];

  assign same_group[0] = {source_join[1], source_join[0], 1'b1};
  assign same_group[1] = {source_join[2], 1'b1, source_join[0]};
  assign same_group[2] = {1'b1, source_join[2], source_join[1]};

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int t = 0; t < 3; t++) begin
        logic by_group;
        logic below;

        by_group = (allocate_by[0][e] && same_group[0][t]) || (allocate_by[1][e] && same_group[1][t]) || (allocate_by[2][e] && same_group[2][t]);
        below = match[t][e] && (source_distance[t] < entry_distance[e]);
        pick[t][e] = source_least[t] && (by_group || below);
      end
      lower[e] = pick[0][e] || pick[1][e] || pick[2][e];

      allocate_key[e] = '0;
      next_distance[e] = '0;
      for (int t = 0; t < 3; t++) begin
        allocate_key[e] = allocate_key[e] | ({10{allocate_by[t][e]}} & source_key[t]);
        next_distance[e] = next_distance[e] | ({32{pick[t][e]}} & source_distance[t]);
      end
    end
  end

  // entry storage, no reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (allocate[e]) begin
        entry_key[e] <= allocate_key[e];
      end
      if (lower[e]) begin
        entry_distance[e] <= next_distance[e];
      end
    end
  end

  // The issue decision comes late from the bank compare, so both counts and
  // both room flags are prepared and the issue only selects between them.
  logic [COUNT-1:0] count_grown;
  logic [COUNT-1:0] count_issued;
  logic             room_grown;
  logic             room_issued;

  assign count_grown = count + COUNT'(new_count);
  assign count_issued = count_grown - 1'b1;
  assign room_grown = (count_grown <= COUNT'(DEPTH - 3));
  assign room_issued = (count_issued <= COUNT'(DEPTH - 3));

  // valid bits and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      room <= 1'b1;
    end else if (flush) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (allocate[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (issue && (head == INDEX'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (issue) begin
        head <= head_one;
        count <= count_issued;
        room <= room_issued;
      end else begin
        count <= count_grown;
        room <= room_grown;
      end
      case (new_count)
        2'd0: tail <= tail;
        2'd1: tail <= tail_one;
        2'd2: tail <= tail_two;
        default: tail <= tail_three;
      endcase
    end
  end

endmodule
