// One distance bank of the update unit: its relax queue, the read, compare and
// write pipeline on the single-port macro, and the append register. The port
// goes to the clear, then to the write of the compare stage when it improves
// a distance, then to the queue head, then to a granted pop or scan read.
module sssp_update_bank #(
  parameter int         DEPTH = 8,
  parameter logic [1:0] BANK  = 2'd0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              clearing,
  input  logic [7:0]        clear_address,
  input  logic [2:0]        source_hit,
  input  logic [2:0]        source_lead,
  input  logic [2:0][9:0]   source_key,
  input  logic [2:0][31:0]  source_distance,
  input  logic [2:0]        source_least,
  input  logic [2:0]        source_join,
  output logic              room,
  output logic              port_free,
  output logic              pending,
  input  logic              read_valid,
  input  logic [7:0]        read_address,
  output logic              append_valid,
  output logic [11:0]       append_vertex,
  output logic [31:0]       append_distance,
  output logic              bank_ce,
  output logic              bank_we,
  output logic [7:0]        bank_addr,
  output logic [127:0]      bank_wdata,
  input  logic [127:0]      bank_rdata
);

  localparam int INDEX = $clog2(DEPTH);

  logic             queue_empty;
  logic [INDEX-1:0] head_index;
  logic [7:0]       head_word;
  logic             issue;
  logic [INDEX-1:0] peek_index;
  logic [9:0]       peek_key;
  logic [31:0]      peek_distance;

  sssp_update_queue #(
    .DEPTH (DEPTH)
  ) queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .source_hit      (source_hit),
    .source_lead     (source_lead),
    .source_key      (source_key),
    .source_distance (source_distance),
    .source_least    (source_least),
    .source_join     (source_join),
    .issue           (issue),
    .empty           (queue_empty),
    .room            (room),
    .head_index      (head_index),
    .head_word       (head_word),
    .peek_index      (peek_index),
    .peek_key        (peek_key),
    .peek_distance   (peek_distance)
  );

  // pipeline registers
  logic             read_stage_valid;
  logic [INDEX-1:0] read_stage_index;
  logic             compare_valid;
  logic [7:0]       compare_word;
  logic [1:0]       compare_slot;
  logic [3:0]       compare_slot_select;
  logic [31:0]      compare_distance;
  logic             last_write_valid;
  logic [7:0]       last_write_word;
  logic [127:0]     last_write_data;

  assign peek_index = read_stage_index;

  // A read issued one cycle before the last write reaches the macro after
  // that write, so the compare takes the word from the last write instead.
  // Every slot of the read word is compared at once, so the slot select sits
  // after the compare. The slot is also kept one-hot to keep its fanout low.
  logic         bypass;
  logic [3:0]   read_below;
  logic         bypass_below;
  logic         improved;
  logic         write;
  logic [127:0] old_word;
  logic [127:0] new_word;

  assign bypass = last_write_valid && (last_write_word == compare_word);
  assign bypass_below = compare_distance < last_write_data[32*compare_slot +: 32];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_below[k] = compare_distance < bank_rdata[32*k +: 32];
    end
    if (bypass) begin
      improved = bypass_below;
      old_word = last_write_data;
    end else begin
      improved = |(read_below & compare_slot_select);
      old_word = bank_rdata;
    end
    write = compare_valid && improved && !flush;
    for (int k = 0; k < 4; k++) begin
      if (compare_slot_select[k]) begin
        new_word[32*k +: 32] = compare_distance;
      end else begin
        new_word[32*k +: 32] = old_word[32*k +: 32];
      end
    end
  end

  assign issue = !clearing && !queue_empty && !write;
  assign port_free = !clearing && !compare_valid && queue_empty;
  assign pending = !queue_empty || read_stage_valid || compare_valid || append_valid;

  // bank port
  always_comb begin
    bank_ce = 1'b0;
    bank_we = 1'b0;
    bank_addr = read_address;
    bank_wdata = new_word;
    if (clearing) begin
      bank_ce = 1'b1;
      bank_we = 1'b1;
      bank_addr = clear_address;
      bank_wdata = '1;
    end else if (write) begin
      bank_ce = 1'b1;
      bank_we = 1'b1;
      bank_addr = compare_word;
    end else if (!queue_empty) begin
      bank_ce = 1'b1;
      bank_addr = head_word;
    end else if (read_valid) begin
      bank_ce = 1'b1;
    end
  end

  // read and compare stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_stage_index <= '0;
      compare_valid <= 1'b0;
      compare_word <= '0;
      compare_slot <= '0;
      compare_slot_select <= '0;
      compare_distance <= '0;
    end else begin
      read_stage_valid <= issue && !flush;
      read_stage_index <= head_index;
      compare_valid <= read_stage_valid && !flush;
      compare_word <= peek_key[7:0];
      compare_slot <= peek_key[9:8];
      compare_slot_select <= 4'b0001 << peek_key[9:8];
      compare_distance <= peek_distance;
    end
  end

  // last write and append
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      last_write_word <= '0;
      last_write_data <= '0;
      append_valid <= 1'b0;
      append_vertex <= '0;
      append_distance <= '0;
    end else begin
      last_write_valid <= write;
      append_valid <= write;
      if (compare_valid) begin
        last_write_word <= compare_word;
        last_write_data <= new_word;
        append_vertex <= {compare_slot, compare_word, BANK};
        append_distance <= compare_distance;
      end
    end
  end

endmodule
