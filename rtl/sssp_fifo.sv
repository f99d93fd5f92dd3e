// Flop FIFO, storage without reset
module sssp_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR-1:0]   read_ptr;
  logic [PTR-1:0]   write_ptr;

  assign empty = (count == 0);
  assign full  = (count == DEPTH);
  assign head  = store[read_ptr];

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push && !full) begin
        write_ptr <= (write_ptr == PTR'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop && !empty) begin
        read_ptr <= (read_ptr == PTR'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (push && !full) - (pop && !empty);
    end
  end

  // storage, no reset
  always_ff @(posedge clk) begin
    if (push && !full) begin
      store[write_ptr] <= push_data;
    end
  end

endmodule
