// Bucket control and termination of a run.
// A start broadcasts CLEAR, sends SOURCE to the owner slice and then
// alternates LIGHT and HEAVY phases, each ended by a quiet tile. After a
// heavy phase the lowest pending bucket over the slices starts the next
// light phase in the same cycle as the quiet decision, or the run ends.
module sssp_bucket_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [14:0]      source,
  input  logic [4:0]       delta_log2,
  input  logic [26:0]      row_base,
  input  logic [26:0]      edge_base,

  input  logic [7:0]       slice_idle,
  input  logic [7:0]       slice_pending_valid,
  input  logic [7:0][31:0] slice_pending,
  input  logic [7:0][2:0]  slice_error,
  input  logic             xbar_empty,
  input  logic             mem_empty,

  output logic [7:0]       cmd_valid,
  output logic [1:0]       cmd,
  output logic [31:0]      cmd_index,
  output logic [11:0]      cmd_source,
  output logic [4:0]       cfg_delta_log2,
  output logic [26:0]      cfg_row_base,
  output logic [26:0]      cfg_edge_base,

  output logic             run_active,
  output logic             run_done,
  output logic             light_phase,
  output logic             heavy_phase,
  output logic             quiet,
  output logic [31:0]      bucket,
  output logic [2:0]       error,
  output logic             term_error
);

  localparam logic [1:0] CMD_CLEAR = 2'd0;
  localparam logic [1:0] CMD_SOURCE = 2'd1;
  localparam logic [1:0] CMD_LIGHT = 2'd2;
  localparam logic [1:0] CMD_HEAVY = 2'd3;

  // A command needs 5 cycles from the transport register to come back as an
  // idle flag in the quiet register, so quiet is ignored until then.
  localparam int IGNORE_CYCLES = 5;

  // slice flags, top input register
  logic [7:0]       idle_in;
  logic [7:0]       pending_valid_in;
  logic [7:0][31:0] pending_in;
  logic [2:0]       error_any;

  always_comb begin
    error_any = '0;
    for (int s = 0; s < 8; s++) begin
      error_any = error_any | slice_error[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_in <= '0;
      pending_valid_in <= '0;
      pending_in <= '0;
      error <= '0;
      term_error <= 1'b0;
    end else begin
      idle_in <= slice_idle;
      pending_valid_in <= slice_pending_valid;
      pending_in <= slice_pending;
      error <= error_any;
      term_error <= (error_any != 3'd0);
    end
  end

  // lowest pending bucket
  // All 28 pairs are compared at once and the slice that beats every other
  // one is selected, which is shallower than a tree of compare and mux.
  logic [7:0][7:0] lower;
  logic [7:0]      lowest;
  logic [31:0]     lowest_bucket;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i == j) begin
          lower[i][j] = 1'b1;
        end else if (i < j) begin
          lower[i][j] = !pending_valid_in[j] || (pending_in[i] <= pending_in[j]);
        end else begin
          lower[i][j] = !pending_valid_in[j] || (pending_in[i] < pending_in[j]);
        end
      end
    end

    lowest_bucket = '0;
    for (int i = 0; i < 8; i++) begin
      lowest[i] = pending_valid_in[i] && (lower[i] == 8'hFF);
      lowest_bucket = lowest_bucket | ({32{lowest[i]}} & pending_in[i]);
    end
  end

  // quiet and minimum register
  logic        minimum_valid;
  logic [31:0] minimum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
      minimum_valid <= 1'b0;
      minimum <= '0;
    end else begin
      quiet <= (idle_in == 8'hFF) && xbar_empty && mem_empty;
      minimum_valid <= (pending_valid_in != 8'd0);
      minimum <= lowest_bucket;
    end
  end

  // run sequence
  typedef enum logic [2:0] {
    IDLE,
    WAIT_CLEAR,
    WAIT_SOURCE,
    WAIT_LIGHT,
    WAIT_HEAVY
  } state_t;

  state_t      state;
  logic [2:0]  ignore_count;
  logic        phase_end;
  logic        advance;
  logic [2:0]  source_slice;
  logic [11:0] source_vertex;

  assign phase_end = quiet && (ignore_count == 3'd0) && (state != IDLE);
  assign advance = phase_end && (state == WAIT_HEAVY) && minimum_valid;

  // advance register
  logic        issue_valid;
  logic [1:0]  issue_cmd;
  logic [31:0] issue_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ignore_count <= '0;
      run_active <= 1'b0;
      run_done <= 1'b0;
      bucket <= '0;
      source_slice <= '0;
      source_vertex <= '0;
      issue_valid <= 1'b0;
      issue_cmd <= CMD_CLEAR;
      issue_index <= '0;
    end else begin
      issue_valid <= 1'b0;
      if (ignore_count != 3'd0) begin
        ignore_count <= ignore_count - 3'd1;
      end

      if (start && state == IDLE) begin
        state <= WAIT_CLEAR;
        run_active <= 1'b1;
        run_done <= 1'b0;
        bucket <= '0;
        source_slice <= source[14:12];
        source_vertex <= source[11:0];
        issue_valid <= 1'b1;
        issue_cmd <= CMD_CLEAR;
        issue_index <= '0;
        ignore_count <= 3'(IGNORE_CYCLES + 1);
      end else if (phase_end) begin
        ignore_count <= 3'(IGNORE_CYCLES + 1);
        case (state)
          WAIT_CLEAR: begin
            state <= WAIT_SOURCE;
            issue_valid <= 1'b1;
            issue_cmd <= CMD_SOURCE;
          end
          WAIT_SOURCE: begin
            state <= WAIT_LIGHT;
            issue_valid <= 1'b1;
            issue_cmd <= CMD_LIGHT;
            issue_index <= '0;
          end
          WAIT_LIGHT: begin
            state <= WAIT_HEAVY;
            issue_valid <= 1'b1;
            issue_cmd <= CMD_HEAVY;
            issue_index <= bucket;
          end
          default: begin
            if (minimum_valid) begin
              state <= WAIT_LIGHT;
              bucket <= minimum;
              issue_valid <= 1'b1;
              issue_cmd <= CMD_LIGHT;
              issue_index <= minimum;
            end else begin
              state <= IDLE;
              run_active <= 1'b0;
              run_done <= 1'b1;
              ignore_count <= '0;
            end
          end
        endcase
      end
    end
  end

  assign light_phase = (state == WAIT_LIGHT);
  assign heavy_phase = (state == WAIT_HEAVY);

  // transport register
  // Configuration is loaded at the start, so the slices see it static for
  // the whole run even if the registers are written meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd <= CMD_CLEAR;
      cmd_index <= '0;
      cmd_source <= '0;
      cfg_delta_log2 <= '0;
      cfg_row_base <= '0;
      cfg_edge_base <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        cmd_valid[s] <= issue_valid && (issue_cmd != CMD_SOURCE || source_slice == 3'(s));
      end
      cmd <= issue_cmd;
      cmd_index <= issue_index;
      cmd_source <= source_vertex;
      if (start && state == IDLE) begin
        cfg_delta_log2 <= delta_log2;
        cfg_row_base <= row_base;
        cfg_edge_base <= edge_base;
      end
    end
  end

  // next-bucket pipeline check
  // An advance decided in the quiet register reaches the slice pins as
  // LIGHT exactly two cycles later.
  logic        advance_delay1;
  logic        advance_delay2;
  logic [31:0] advance_bucket1;
  logic [31:0] advance_bucket2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_delay1 <= 1'b0;
      advance_delay2 <= 1'b0;
      advance_bucket1 <= '0;
      advance_bucket2 <= '0;
    end else begin
      advance_delay1 <= advance;
      advance_delay2 <= advance_delay1;
      advance_bucket1 <= minimum;
      advance_bucket2 <= advance_bucket1;
    end
  end

  a_next_bucket: assert property (@(posedge clk)
    !rst_n || !advance_delay2 ||
    (cmd_valid == 8'hFF && cmd == CMD_LIGHT && cmd_index == advance_bucket2));

endmodule
