// BIST sequencer for the 64 SRAM collars.
// A start clears the fail bits, raises the BIST enable with quiet cycles on
// both sides of every enable change, and runs March C- over addresses 0 to
// 255 with a solid and then a checkerboard background, one operation a
// cycle broadcast to all slices. Pass is read from the fail bits at the end.
module sssp_bist_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] slice_fail,

  output logic [7:0]  bist_enable,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_invert,
  output logic        bist_checker,
  output logic        bist_clear,

  output logic        active,
  output logic        done,
  output logic        pass,
  output logic        start_lockout
);

  localparam int SETTLE_CYCLES = 2;
  localparam int GUARD_CYCLES = 2;
  localparam int DRAIN_CYCLES = 6;
  localparam int HOLD_CYCLES = 2;
  localparam int DROP_CYCLES = 3;
  localparam int LOCKOUT_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SETTLE,
    RAISE,
    MARCH,
    DRAIN,
    HOLD,
    DROP
  } state_t;

  state_t     state;
  logic [2:0] wait_count;

  // March position
  logic       checkerboard;
  logic [2:0] element;
  logic [7:0] index;
  logic       second;
  logic       two_ops;
  logic       last_op;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign last_op = checkerboard && (element == 3'd5) && (index == 8'd255);

  // operation of the current position
  logic       op_write;
  logic       op_invert;
  logic [7:0] op_addr;

  always_comb begin
    case (element)
      3'd0: begin
        op_write = 1'b1;
        op_invert = 1'b0;
      end
      3'd1, 3'd3: begin
        op_write = second;
        op_invert = second;
      end
      3'd2, 3'd4: begin
        op_write = second;
        op_invert = !second;
      end
      default: begin
        op_write = 1'b0;
        op_invert = 1'b0;
      end
    endcase
    op_addr = (element == 3'd3 || element == 3'd4) ? ~index : index;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      checkerboard <= 1'b0;
      element <= '0;
      index <= '0;
      second <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
            active <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
          end
        end
        CLEAR: begin
          state <= SETTLE;
          wait_count <= 3'(SETTLE_CYCLES - 1);
        end
        SETTLE: begin
          if (wait_count == 3'd0) begin
            state <= RAISE;
            wait_count <= 3'(GUARD_CYCLES - 1);
          end
        end
        RAISE: begin
          if (wait_count == 3'd0) begin
            state <= MARCH;
            checkerboard <= 1'b0;
            element <= '0;
            index <= '0;
            second <= 1'b0;
          end
        end
        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            index <= index + 8'd1;
            if (index == 8'd255) begin
              element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
              if (element == 3'd5) begin
                checkerboard <= 1'b1;
              end
            end
            if (last_op) begin
              state <= DRAIN;
              wait_count <= 3'(DRAIN_CYCLES - 1);
            end
          end
        end
        DRAIN: begin
          if (wait_count == 3'd0) begin
            state <= HOLD;
            wait_count <= 3'(HOLD_CYCLES - 1);
          end
        end
        HOLD: begin
          if (wait_count == 3'd0) begin
            state <= DROP;
            wait_count <= 3'(DROP_CYCLES - 1);
          end
        end
        default: begin
          if (wait_count == 3'd0) begin
            state <= IDLE;
            active <= 1'b0;
            done <= 1'b1;
            pass <= (slice_fail == 64'd0);
          end
        end
      endcase
    end
  end

  // broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_invert <= 1'b0;
      bist_checker <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_valid <= (state == MARCH);
      bist_write <= (state == MARCH) && op_write;
      bist_addr <= op_addr;
      bist_invert <= op_invert;
      bist_checker <= checkerboard;
      bist_clear <= (state == CLEAR);
    end
  end

  // One enable flop per slice, so the two-cycle path from each starts at a
  // single named register placed near its slice.
  logic enable_next;

  assign enable_next = (state == RAISE) || (state == MARCH) || (state == DRAIN) || (state == HOLD);

  for (genvar s = 0; s < 8; s++) begin : g_enable
    logic enable_reg;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_reg <= 1'b0;
      end else begin
        enable_reg <= enable_next;
      end
    end

    assign bist_enable[s] = enable_reg;
  end

  // run start lockout after BIST
  logic [2:0] lockout_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lockout_count <= '0;
    end else if (state == DROP && wait_count == 3'd0) begin
      lockout_count <= 3'(LOCKOUT_CYCLES);
    end else if (lockout_count != 3'd0) begin
      lockout_count <= lockout_count - 3'd1;
    end
  end

  assign start_lockout = active || (lockout_count != 3'd0);

  // no operation within two cycles of an enable change
  logic enable_last;
  logic enable_changed;
  logic enable_changed_last;

  assign enable_changed = (bist_enable[0] != enable_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
      enable_changed_last <= 1'b0;
    end else begin
      enable_last <= bist_enable[0];
      enable_changed_last <= enable_changed;
    end
  end

  a_enable_quiet: assert property (@(posedge clk)
    !rst_n || !bist_valid || !(enable_changed || enable_changed_last));

endmodule
