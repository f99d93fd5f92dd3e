// Core side of the ring head, on clk.
// It takes one request at a time from the ring side, answers the top's own
// registers at once and sends slice registers and distances around the core
// ring through the eight slices. The handshake has the ring reset, so it
// still answers with an error while the core is in reset, and a core-ring
// response that returns after a ring reset is dropped.
module sssp_ring_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        sync_rst_n,

  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_data,
  output logic        ack,
  output logic        resp_error,
  output logic [31:0] resp_data,

  output logic        core_ring_valid,
  output logic [1:0]  core_ring_cmd,
  output logic [15:0] core_ring_addr,
  output logic [31:0] core_ring_data,
  input  logic        core_return_valid,
  input  logic [1:0]  core_return_cmd,
  input  logic [31:0] core_return_data,

  output logic        start,
  output logic        bist_start,
  output logic [14:0] source,
  output logic [4:0]  delta_log2,
  output logic [26:0] row_base,
  output logic [26:0] edge_base,

  input  logic        run_active,
  input  logic        run_done,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        start_lockout,
  input  logic        quiet,
  input  logic        light_phase,
  input  logic        heavy_phase,
  input  logic [31:0] bucket,
  input  logic [2:0]  error,
  input  logic [63:0] bist_fail,
  input  logic [31:0] relax_total,
  input  logic [31:0] relax_peak,
  input  logic [31:0] run_cycles,
  input  logic [31:0] xbar_total
);

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] SOURCE = 12'h002;
  localparam logic [11:0] DELTA_LOG2 = 12'h003;
  localparam logic [11:0] ROW_BASE = 12'h004;
  localparam logic [11:0] EDGE_BASE = 12'h005;
  localparam logic [11:0] BUCKET = 12'h006;
  localparam logic [11:0] ERROR = 12'h007;
  localparam logic [11:0] BIST_FAIL_LO = 12'h008;
  localparam logic [11:0] BIST_FAIL_HI = 12'h009;
  localparam logic [11:0] RELAX_TOTAL = 12'h00A;
  localparam logic [11:0] RELAX_PEAK = 12'h00B;
  localparam logic [11:0] RUN_CYCLES = 12'h00C;
  localparam logic [11:0] XBAR_TOTAL = 12'h00D;

  // request crossing
  logic req_seen;

  sssp_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (sync_rst_n),
    .data_in  (req),
    .data_out (req_seen)
  );

  // handshake, on the ring reset
  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ANSWERED
  } state_t;

  state_t      state;
  logic        first;
  logic        write;
  logic [15:0] addr;
  logic [31:0] data;
  logic        ring_wait;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;

  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      first <= 1'b0;
      write <= 1'b0;
      addr <= '0;
      data <= '0;
      ack <= 1'b0;
      resp_error <= 1'b0;
      resp_data <= '0;
    end else begin
      first <= 1'b0;
      case (state)
        IDLE: begin
          if (req_seen && !ring_wait) begin
            state <= EXECUTE;
            first <= 1'b1;
            write <= req_write;
            addr <= req_addr;
            data <= req_data;
          end
        end
        EXECUTE: begin
          if (answer) begin
            state <= ANSWERED;
            ack <= 1'b1;
            resp_error <= answer_error;
            resp_data <= answer_data;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // decode
  logic        top_register;
  logic        slice_register;
  logic        distance;
  logic        core_busy;
  logic        mapped;
  logic        read_only;
  logic        ctrl_conflict;
  logic        start_refused;
  logic        bist_refused;
  logic        go_around;
  logic [31:0] read_data;

  assign top_register = (addr[15:12] == 4'd0);
  assign slice_register = (addr[15:12] == 4'd1);
  assign distance = addr[15];
  assign core_busy = run_active || bist_active;
  assign mapped = (addr[11:0] <= XBAR_TOTAL);
  assign read_only = (addr[11:0] == STATUS) || (addr[11:0] >= BUCKET);
  assign ctrl_conflict = data[0] && data[1];
  assign start_refused = data[0] && (run_active || start_lockout);
  assign bist_refused = data[1] && (run_active || bist_active || !quiet);
  assign go_around = (distance && !write && !core_busy) || slice_register;

  always_comb begin
    case (addr[11:0])
      STATUS: read_data = {24'd0, heavy_phase, light_phase, quiet, bist_pass, bist_done, bist_active, run_done, run_active};
      SOURCE: read_data = {17'd0, source};
      DELTA_LOG2: read_data = {27'd0, delta_log2};
      ROW_BASE: read_data = {row_base, 5'd0};
      EDGE_BASE: read_data = {edge_base, 5'd0};
      BUCKET: read_data = bucket;
      ERROR: read_data = {29'd0, error};
      BIST_FAIL_LO: read_data = bist_fail[31:0];
      BIST_FAIL_HI: read_data = bist_fail[63:32];
      RELAX_TOTAL: read_data = relax_total;
      RELAX_PEAK: read_data = relax_peak;
      RUN_CYCLES: read_data = run_cycles;
      XBAR_TOTAL: read_data = xbar_total;
      default: read_data = '0;
    endcase
  end

  // answer
  // A returned packet that is still a request was claimed by no slice.
  always_comb begin
    answer = 1'b0;
    answer_error = 1'b1;
    answer_data = '0;
    if (!rst_n) begin
      answer = (state == EXECUTE);
    end else if (first) begin
      if (top_register && mapped) begin
        answer = 1'b1;
        if (write) begin
          answer_error = read_only || (addr[11:0] == CTRL && (ctrl_conflict || start_refused || bist_refused));
        end else begin
          answer_error = 1'b0;
          answer_data = read_data;
        end
      end else if (!go_around) begin
        answer = 1'b1;
      end
    end else if (core_return_valid && ring_wait) begin
      answer = 1'b1;
      answer_error = !core_return_cmd[1] || core_return_cmd[0];
      answer_data = core_return_cmd[1] ? core_return_data : 32'd0;
    end
  end

  // register writes, core ring, on the core reset
  logic write_ok;

  assign write_ok = first && top_register && mapped && write && !answer_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      bist_start <= 1'b0;
      source <= '0;
      delta_log2 <= '0;
      row_base <= '0;
      edge_base <= '0;
      ring_wait <= 1'b0;
      core_ring_valid <= 1'b0;
      core_ring_cmd <= '0;
      core_ring_addr <= '0;
      core_ring_data <= '0;
    end else begin
      start <= write_ok && (addr[11:0] == CTRL) && data[0];
      bist_start <= write_ok && (addr[11:0] == CTRL) && data[1];
      if (write_ok) begin
        case (addr[11:0])
          SOURCE: source <= data[14:0];
          DELTA_LOG2: delta_log2 <= data[4:0];
          ROW_BASE: row_base <= data[31:5];
          EDGE_BASE: edge_base <= data[31:5];
          default: ;
        endcase
      end

      core_ring_valid <= first && go_around;
      core_ring_cmd <= {1'b0, write};
      core_ring_addr <= addr;
      core_ring_data <= data;
      if (first && go_around) begin
        ring_wait <= 1'b1;
      end else if (core_return_valid) begin
        ring_wait <= 1'b0;
      end
    end
  end

endmodule
