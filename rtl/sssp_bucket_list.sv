// Bucket list: a FIFO of 16-bit entries in one 256x64 list SRAM
//
// Pushes collect in a 16-entry write buffer. Once it holds four, the oldest
// four go to the SRAM as one word in the next cycle, ahead of any read, so a
// push never waits. Words come back into a read word, which is the head. When
// the SRAM holds no word and the read word is empty, a remainder of one to
// three buffered entries moves to the read word instead, so a short list can
// still be drained. Pushes are refused as a group while the buffer could not
// take all inputs at once, and the caller counts them as dropped.
module sssp_bucket_list #(
  parameter int INPUTS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [INPUTS-1:0]       push_valid,
  input  logic [INPUTS-1:0][15:0] push_entry,
  output logic [INPUTS-1:0]       push_taken,
  output logic                    head_valid,
  output logic [15:0]             head_entry,
  input  logic                    pop,
  output logic                    empty,
  output logic                    ram_ce,
  output logic                    ram_we,
  output logic [7:0]              ram_addr,
  output logic [63:0]             ram_wdata,
  input  logic [63:0]             ram_rdata
);

  localparam int BUFFER = 16;

  logic [BUFFER-1:0][15:0] buffer;
  logic [BUFFER-1:0][15:0] buffer_next;
  logic [4:0]              fill;
  logic [4:0]              fill_next;
  logic                    room;
  logic [7:0]              write_pointer;
  logic [7:0]              read_pointer;
  logic [8:0]              words;
  logic [8:0]              words_next;
  logic [3:0][15:0]        read_word;
  logic [2:0]              read_count;
  logic [1:0]              read_index;
  logic [1:0]              read_wait;

  logic                    ram_empty;
  logic                    ram_full;
  logic                    write;
  logic                    transfer;
  logic                    read_issue;
  logic [4:0]              base;
  logic [INPUTS-1:0][4:0]  slot;
  logic [4:0]              taken_count;

  // head
  assign head_valid = (read_count != 3'd0);
  assign head_entry = read_word[read_index];
  assign empty      = (read_count == 3'd0) && (read_wait == 2'b00) && ram_empty && (fill == 5'd0);

  // SRAM port, decided from registers only: write a full word, else read one,
  // else move a short remainder from the buffer to the read word. An access in
  // the cycle of a clear is harmless, because the pointers restart.
  assign write      = (fill >= 5'd4) && !ram_full;
  assign read_issue = !write && !ram_empty && (read_wait == 2'b00) && (read_count == 3'd0);
  assign transfer   = ram_empty && (read_wait == 2'b00) && (read_count == 3'd0) && (fill != 5'd0) && (fill < 5'd4);

  assign ram_ce    = write || read_issue;
  assign ram_we    = write;
  assign ram_addr  = write ? write_pointer : read_pointer;
  assign ram_wdata = {buffer[3], buffer[2], buffer[1], buffer[0]};

  // entries that stay, then the pushes in input order
  always_comb begin
    if (write) begin
      base = fill - 5'd4;
    end else if (transfer) begin
      base = '0;
    end else begin
      base = fill;
    end
  end

  always_comb begin
    taken_count = '0;
    for (int i = 0; i < INPUTS; i++) begin
      push_taken[i] = push_valid[i] && room;
      slot[i]       = base + taken_count;
      taken_count   = taken_count + 5'(push_taken[i]);
    end
  end

  always_comb begin
    for (int q = 0; q < BUFFER; q++) begin
      if (write && (q + 4 < BUFFER)) begin
        buffer_next[q] = buffer[q+4];
      end else begin
        buffer_next[q] = buffer[q];
      end
      for (int i = 0; i < INPUTS; i++) begin
        if (push_taken[i] && (slot[i] == 5'(q))) begin
          buffer_next[q] = push_entry[i];
        end
      end
    end
  end

  assign fill_next  = base + taken_count;
  assign words_next = words + 9'(write) - 9'(read_issue);

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= '0;
      room          <= 1'b1;
      write_pointer <= '0;
      read_pointer  <= '0;
      words         <= '0;
      ram_empty     <= 1'b1;
      ram_full      <= 1'b0;
      read_count    <= '0;
      read_index    <= '0;
      read_wait     <= '0;
    end else if (clear) begin
      fill          <= '0;
      room          <= 1'b1;
      write_pointer <= '0;
      read_pointer  <= '0;
      words         <= '0;
      ram_empty     <= 1'b1;
      ram_full      <= 1'b0;
      read_count    <= '0;
      read_index    <= '0;
      read_wait     <= '0;
    end else begin
      fill      <= fill_next;
      room      <= (fill_next <= 5'(BUFFER - INPUTS));
      read_wait <= {read_wait[0], read_issue};
      words     <= words_next;
      ram_empty <= (words_next == 9'd0);
      ram_full  <= (words_next == 9'd256);
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (read_wait[1]) begin
        read_count <= 3'd4;
        read_index <= '0;
      end else if (transfer) begin
        read_count <= fill[2:0];
        read_index <= '0;
      end else if (pop && head_valid) begin
        read_count <= read_count - 3'd1;
        read_index <= read_index + 2'd1;
      end
    end
  end

  // storage, no reset
  always_ff @(posedge clk) begin
    buffer <= buffer_next;
    if (read_wait[1]) begin
      read_word <= ram_rdata;
    end else if (transfer) begin
      read_word <= {buffer[3], buffer[2], buffer[1], buffer[0]};
    end
  end

endmodule
