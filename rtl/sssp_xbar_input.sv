// Crossbar input stage: a head register in front of a small ring buffer.
// The merge reads the head straight from flops, and an update that finds
// the stage empty goes directly into the head register. The ring is written
// at its write pointer on every incoming update, whether or not the update
// stays there, so its write enables never wait for the merge's pop.
module sssp_xbar_input #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [14:0] push_vertex,
  input  logic [31:0] push_distance,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_target,
  output logic [14:0] head_vertex,
  output logic [31:0] head_distance,
  output logic        empty
);

  localparam int RING = DEPTH - 1;
  localparam int PTR = $clog2(RING);
  localparam int COUNT = $clog2(RING + 1);

  logic [46:0]      store [RING];
  logic [PTR-1:0]   read_ptr;
  logic [PTR-1:0]   write_ptr;
  logic [COUNT-1:0] count;
  logic             ring_empty;
  logic             head_free;
  logic             refill;
  logic             ring_push;
  logic             full;
  logic [46:0]      next_head;

  assign ring_empty = (count == '0);
  assign head_free = !head_valid || pop;
  assign refill = head_free && !ring_empty;
  assign ring_push = push && !(head_free && ring_empty);
  assign next_head = ring_empty ? {push_vertex, push_distance} : store[read_ptr];

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (ring_push) begin
        write_ptr <= (write_ptr == PTR'(RING - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (refill) begin
        read_ptr <= (read_ptr == PTR'(RING - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT'(ring_push) - COUNT'(refill);
    end
  end

  // storage, no reset
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= {push_vertex, push_distance};
    end
  end

  // head, with its output decoded ahead of the register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_target <= '0;
    end else if (head_free) begin
      head_valid <= !ring_empty || push;
      for (int o = 0; o < 8; o++) begin
        head_target[o] <= (!ring_empty || push) && (next_head[46:44] == 3'(o));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      {head_vertex, head_distance} <= next_head;
    end
  end

  assign empty = !head_valid && ring_empty;
  assign full = head_valid && (count == COUNT'(RING));

  a_overflow: assert property (@(posedge clk)
    !rst_n || !push || !full);

endmodule
