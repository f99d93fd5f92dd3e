// Core-ring node of the slice. A request for this slice's registers or distances is
// taken off the ring and its response goes out in its place when it is ready, and
// every other packet moves from the input register to the output register in one
// cycle. Distance reads go through the update unit's pop read port with tag 1.
module sssp_slice_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_cmd,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_cmd,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        status_idle,
  input  logic        status_rescan,
  input  logic [2:0]  error_bits,
  input  logic [31:0] relax_count,
  input  logic [31:0] drop_count,
  output logic        error_clear,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [11:0] read_vertex,
  input  logic        read_rvalid,
  input  logic [31:0] read_distance
);

  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_OK = 2'd2;
  localparam logic [1:0] CMD_ERROR = 2'd3;

  // input register
  logic        packet_valid;
  logic [1:0]  packet_cmd;
  logic [15:0] packet_addr;
  logic [31:0] packet_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_cmd   <= '0;
      packet_addr  <= '0;
      packet_data  <= '0;
    end else begin
      packet_valid <= ring_in_valid;
      packet_cmd   <= ring_in_cmd;
      packet_addr  <= ring_in_addr;
      packet_data  <= ring_in_data;
    end
  end

  // address decode
  logic register_hit;
  logic distance_hit;
  logic request;
  logic take;
  logic pass;
  logic register_mapped;
  logic register_writable;

  assign request = packet_valid && (packet_cmd == CMD_READ || packet_cmd == CMD_WRITE);
  assign register_hit = packet_addr[15:12] == 4'h1 && packet_addr[10:8] == slice_id;
  assign distance_hit = packet_addr[15] && packet_addr[14:12] == slice_id;
  assign take = request && (register_hit || distance_hit);
  assign pass = packet_valid && !take;

  assign register_mapped = !packet_addr[11] && packet_addr[7:2] == 6'd0;
  assign register_writable = register_mapped && packet_addr[1:0] == 2'd1;

  // register read data
  logic [31:0] register_data;

  always_comb begin
    case (packet_addr[1:0])
      2'd0:    register_data = {30'd0, status_rescan, status_idle};
      2'd1:    register_data = {29'd0, error_bits};
      2'd2:    register_data = relax_count;
      default: register_data = drop_count;
    endcase
  end

  // Any write to S_ERROR clears the sticky bits, whatever its data.
  assign error_clear = take && register_hit && packet_cmd == CMD_WRITE && register_writable;

  // request execution
  logic        read_waiting;
  logic        response_valid;
  logic [1:0]  response_cmd;
  logic [15:0] response_addr;
  logic [31:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_vertex    <= '0;
      read_waiting   <= 1'b0;
      response_valid <= 1'b0;
      response_cmd   <= '0;
      response_addr  <= '0;
      response_data  <= '0;
    end else begin
      if (response_valid && !pass) begin
        response_valid <= 1'b0;
      end

      if (take) begin
        response_addr <= packet_addr;
        if (register_hit) begin
          response_valid <= 1'b1;
          if (packet_cmd == CMD_READ && register_mapped) begin
            response_cmd  <= CMD_OK;
            response_data <= register_data;
          end else if (packet_cmd == CMD_WRITE && register_writable) begin
            response_cmd  <= CMD_OK;
            response_data <= '0;
          end else begin
            response_cmd  <= CMD_ERROR;
            response_data <= '0;
          end
        end else if (packet_cmd == CMD_READ) begin
          read_valid  <= 1'b1;
          read_vertex <= packet_addr[11:0];
        end else begin
          response_valid <= 1'b1;
          response_cmd   <= CMD_ERROR;
          response_data  <= '0;
        end
      end

      if (read_valid && read_ready) begin
        read_valid   <= 1'b0;
        read_waiting <= 1'b1;
      end

      if (read_waiting && read_rvalid) begin
        read_waiting   <= 1'b0;
        response_valid <= 1'b1;
        response_cmd   <= CMD_OK;
        response_data  <= read_distance;
      end
    end
  end

  // Output register. A passing packet has priority and a ready response waits for
  // the next free cycle, which only matters if two packets share the core ring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_cmd   <= '0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
    end else if (pass) begin
      ring_out_valid <= 1'b1;
      ring_out_cmd   <= packet_cmd;
      ring_out_addr  <= packet_addr;
      ring_out_data  <= packet_data;
    end else if (response_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_cmd   <= response_cmd;
      ring_out_addr  <= response_addr;
      ring_out_data  <= response_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
