// ----------------------------------------------------------------------------
// mbist_ctrl.sv : March C- sequencer, one macro at a time
// ----------------------------------------------------------------------------

module mbist_ctrl
  import nb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  background,

  input  logic                  decode_idle,
  input  logic                  rx_fifo_empty,
  input  logic                  tx_fifo_empty,
  input  logic                  cpl_empty,
  input  logic [NUM_TAGS-1:0]   tag_busy,
  input  logic                  slot_held,
  input  logic [1:0]            engine_idle,

  output logic                  link_hold,
  output logic                  busy,
  output logic                  finished,
  output logic                  clear,
  output logic [NUM_MACROS-1:0] macro_done,

  output logic [NUM_MACROS-1:0] bist_en,
  output logic [NUM_MACROS-1:0] bist_men,
  output logic [NUM_MACROS-1:0] bist_wen,
  output logic [NUM_MACROS-1:0] bist_ren,
  output logic [7:0]            bist_addr,
  output logic [1:0]            bist_pattern
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int ENABLE_CYCLES = 2;
  localparam int DRAIN_CYCLES  = 8;
  localparam int LAST_ELEMENT  = 5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_QUIET,
    STATE_ENABLE,
    STATE_RUN,
    STATE_DRAIN
  } state_e;

  // --------------------------------------------------------------------------
  // Entry conditions
  // --------------------------------------------------------------------------

  logic quiet_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= decode_idle && rx_fifo_empty && tx_fifo_empty && cpl_empty
                 && !(|tag_busy) && !slot_held && (&engine_idle);
    end
  end

  // --------------------------------------------------------------------------
  // March C- elements
  // --------------------------------------------------------------------------

  // Element e: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. Phase 0 is the read of a two-operation element.
  state_e     state_q;
  logic [3:0] macro_q;
  logic [2:0] element_q;
  logic       phase_q;
  logic [7:0] address_q;
  logic [5:0] wait_q;
  logic       solid_q;

  logic       element_two_ops;
  logic       element_down;
  logic       op_write;
  logic       op_data;
  logic       address_last;
  logic [1:0] op_pattern;

  assign element_two_ops = element_q != 3'd0 && element_q != 3'd5;
  assign element_down    = element_q == 3'd3 || element_q == 3'd4;
  assign op_write        = element_q == 3'd0 || phase_q;
  assign op_data         = (element_q == 3'd2 || element_q == 3'd4) ^ phase_q;
  assign address_last    = element_down ? address_q == 8'd0 : address_q == 8'd255;

  // Checkerboard data 0 is 5555h on even words and AAAAh on odd words.
  always_comb begin
    if (solid_q) begin
      op_pattern = {op_data, op_data};
    end else begin
      op_pattern[0] = !(op_data ^ address_q[0]);
      op_pattern[1] = op_data ^ address_q[0];
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic start_run;
  logic macro_last;

  assign start_run  = start && state_q == STATE_IDLE;
  assign macro_last = macro_q == 4'(unsigned'(NUM_MACROS - 1));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= STATE_IDLE;
      macro_q   <= 4'd0;
      element_q <= 3'd0;
      phase_q   <= 1'b0;
      address_q <= 8'd0;
      wait_q    <= 6'd0;
      solid_q   <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start_run) begin
            state_q <= STATE_HOLD;
            solid_q <= background;
            wait_q  <= 6'd0;
          end
        end

        STATE_HOLD: begin
          wait_q <= wait_q + 6'd1;
          if (wait_q == 6'(unsigned'(BIST_ENTRY_WAIT - 1))) begin
            state_q <= STATE_QUIET;
          end
        end

        STATE_QUIET: begin
          if (quiet_q) begin
            state_q <= STATE_ENABLE;
            macro_q <= 4'd0;
            wait_q  <= 6'd0;
          end
        end

        STATE_ENABLE: begin
          wait_q <= wait_q + 6'd1;
          if (wait_q == 6'(unsigned'(ENABLE_CYCLES - 1))) begin
            state_q   <= STATE_RUN;
            element_q <= 3'd0;
            phase_q   <= 1'b0;
            address_q <= 8'd0;
          end
        end

        STATE_RUN: begin
          if (element_two_ops && !phase_q) begin
            phase_q <= 1'b1;
          end else if (!address_last) begin
            phase_q   <= 1'b0;
            address_q <= element_down ? address_q - 8'd1 : address_q + 8'd1;
          end else if (element_q != 3'(unsigned'(LAST_ELEMENT))) begin
            phase_q   <= 1'b0;
            element_q <= element_q + 3'd1;
            address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
          end else begin
            state_q <= STATE_DRAIN;
            wait_q  <= 6'd0;
          end
        end

        STATE_DRAIN: begin
          wait_q <= wait_q + 6'd1;
          if (wait_q == 6'(unsigned'(DRAIN_CYCLES - 1))) begin
            wait_q <= 6'd0;
            if (macro_last) begin
              state_q <= STATE_IDLE;
            end else begin
              state_q <= STATE_ENABLE;
              macro_q <= macro_q + 4'd1;
            end
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Registered outputs
  // --------------------------------------------------------------------------

  logic                  hold_q;
  logic                  finished_q;
  logic                  clear_q;
  logic [NUM_MACROS-1:0] macro_done_q;
  logic [NUM_MACROS-1:0] macro_select;
  logic [NUM_MACROS-1:0] bist_en_q;
  logic [NUM_MACROS-1:0] bist_men_q;
  logic [NUM_MACROS-1:0] bist_wen_q;
  logic [NUM_MACROS-1:0] bist_ren_q;
  logic [7:0]            bist_addr_q;
  logic [1:0]            bist_pattern_q;
  logic                  macro_finishing;
  logic                  run_op;

  assign macro_select    = NUM_MACROS'(1) << macro_q;
  assign macro_finishing = state_q == STATE_DRAIN && wait_q == 6'(unsigned'(DRAIN_CYCLES - 1));
  assign run_op          = state_q == STATE_RUN;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q         <= 1'b0;
      finished_q     <= 1'b0;
      clear_q        <= 1'b0;
      macro_done_q   <= '0;
      bist_en_q      <= '0;
      bist_men_q     <= '0;
      bist_wen_q     <= '0;
      bist_ren_q     <= '0;
      bist_addr_q    <= 8'd0;
      bist_pattern_q <= 2'b00;
    end else begin
      clear_q        <= start_run;
      macro_done_q   <= macro_finishing ? macro_select : '0;
      bist_en_q      <= (state_q == STATE_ENABLE || run_op) ? macro_select : '0;
      bist_men_q     <= run_op ? macro_select : '0;
      bist_wen_q     <= run_op && op_write ? macro_select : '0;
      bist_ren_q     <= run_op && !op_write ? macro_select : '0;
      bist_addr_q    <= address_q;
      bist_pattern_q <= op_pattern;

      if (start_run) begin
        hold_q     <= 1'b1;
        finished_q <= 1'b0;
      end else if (macro_finishing && macro_last) begin
        hold_q     <= 1'b0;
        finished_q <= 1'b1;
      end
    end
  end

  assign link_hold    = hold_q;
  assign busy         = hold_q;
  assign finished     = finished_q;
  assign clear        = clear_q;
  assign macro_done   = macro_done_q;
  assign bist_en      = bist_en_q;
  assign bist_men     = bist_men_q;
  assign bist_wen     = bist_wen_q;
  assign bist_ren     = bist_ren_q;
  assign bist_addr    = bist_addr_q;
  assign bist_pattern = bist_pattern_q;

endmodule
