// ----------------------------------------------------------------------------
// cfg_regs.sv : SPI register file, soft resets and status
// ----------------------------------------------------------------------------

module cfg_regs
  import nb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                   core_clk,
  input  logic                   rst_n,

  // SPI request, held in the spi_sck domain
  input  logic                   req_toggle,
  input  logic                   req_write,
  input  reg_addr_t              req_addr,
  input  logic [31:0]            req_wdata,
  output logic [31:0]            rd_data,

  // core registers at 40h and above
  output reg_addr_t              core_read_addr,
  input  logic [31:0]            core_read_data,

  // configuration
  output nb_timing_t             timing,
  output logic                   wp_n,

  // soft resets
  output logic                   quiesce_req,
  input  logic [1:0]             quiesce_ack,
  input  logic                   link_live,
  output logic                   core_reset_applied,
  output logic                   core_reset_next,
  output logic                   link_front_reset,
  output logic                   link_back_reset,
  output logic                   fifo_released,
  output logic                   link_reset,

  // status
  input  logic                   hrx_ready,
  input  logic [1:0]             engine_idle,

  // memory BIST
  output logic                   bist_start,
  output logic                   bist_background,
  input  logic                   bist_busy,
  input  logic                   bist_finished,
  input  logic [NUM_MACROS-1:0]  bist_fail,
  input  logic [NUM_MACROS-1:0]  bist_done
);

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic toggle_sync;
  logic live_sync;
  logic ready_sync;

  sync_2ff u_sync_toggle (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (toggle_sync)
  );

  sync_2ff u_sync_live (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (link_live),
    .q     (live_sync)
  );

  sync_2ff u_sync_ready (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (hrx_ready),
    .q     (ready_sync)
  );

  // --------------------------------------------------------------------------
  // Access strobe
  // --------------------------------------------------------------------------

  logic toggle_seen;
  logic access;
  logic write_access;
  logic read_access;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign access       = toggle_sync ^ toggle_seen;
  assign write_access = access && req_write;
  assign read_access  = access && !req_write;

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  logic core_reset_bit;
  logic link_reset_bit;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_bit  <= 1'b0;
      link_reset_bit  <= 1'b0;
      wp_n            <= 1'b0;
      bist_background <= 1'b0;
      timing          <= TIMING_RESET;
    end else if (write_access) begin
      case (req_addr)
        REG_CONTROL: begin
          core_reset_bit <= req_wdata[0];
          link_reset_bit <= req_wdata[1];
          wp_n           <= req_wdata[2];
        end
        REG_BIST_CONTROL:      bist_background          <= req_wdata[1];
        REG_T_CS:              timing.t_cs              <= req_wdata[7:0];
        REG_T_WHR:             timing.t_whr             <= req_wdata[7:0];
        REG_T_RHW:             timing.t_rhw             <= req_wdata[7:0];
        REG_T_ADL:             timing.t_adl             <= req_wdata[7:0];
        REG_T_WB:              timing.t_wb              <= req_wdata[7:0];
        REG_T_POLL:            timing.t_poll            <= req_wdata[15:0];
        REG_T_READ_TIMEOUT:    timing.t_read_timeout    <= req_wdata[23:0];
        REG_T_PROGRAM_TIMEOUT: timing.t_program_timeout <= req_wdata[23:0];
        REG_T_ERASE_TIMEOUT:   timing.t_erase_timeout   <= req_wdata[23:0];
        REG_T_RESET_TIMEOUT:   timing.t_reset_timeout   <= req_wdata[23:0];
        default: ;
      endcase
    end
  end

  assign quiesce_req = core_reset_bit;
  assign link_reset  = link_reset_bit;

  // --------------------------------------------------------------------------
  // Soft reset sequence
  // --------------------------------------------------------------------------

  // The host domain enters reset first (link_front_reset, through its own
  // synchronizer), and the core halves that write toward it follow only once
  // it is seen in reset. Reversing that order would let a FIFO reader see a
  // pointer jump and send stale bytes.
  logic core_episode;
  logic link_in_reset;
  logic core_in_reset;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_front_reset   <= 1'b0;
      link_back_reset    <= 1'b0;
      core_reset_applied <= 1'b0;
      fifo_released      <= 1'b0;
      core_episode       <= 1'b0;
    end else begin
      link_front_reset   <= core_reset_bit || link_reset_bit;
      link_back_reset    <= link_front_reset && (link_back_reset || !live_sync);
      core_reset_applied <= core_reset_next;
      fifo_released      <= !link_front_reset && !link_back_reset && !core_reset_applied;
      core_episode       <= core_reset_bit
                         || (core_episode && (core_reset_applied || link_in_reset || !fifo_released));
    end
  end

  assign core_reset_next = core_reset_bit && (core_reset_applied || (&quiesce_ack && !live_sync));

  assign link_in_reset = link_reset_bit || link_front_reset || link_back_reset || !live_sync;
  assign core_in_reset = core_reset_bit || core_episode;

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  // The results are sticky here, so that a core reset that ends a run
  // leaves DONE showing the macros that finished. u_mbist and u_mbist_cmp
  // clear their own flags two cycles after START, so the old flags are not
  // collected until then.
  logic [NUM_MACROS-1:0] result_fail;
  logic [NUM_MACROS-1:0] result_done;
  logic                  result_finished;
  logic                  start_request;
  logic                  start_settle;

  assign start_request = write_access
                      && (req_addr == REG_BIST_CONTROL)
                      && req_wdata[0]
                      && !bist_busy
                      && !core_in_reset;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start      <= 1'b0;
      start_settle    <= 1'b0;
      result_fail     <= '0;
      result_done     <= '0;
      result_finished <= 1'b0;
    end else begin
      bist_start   <= start_request;
      start_settle <= bist_start;
      if (start_request || bist_start || start_settle) begin
        result_fail     <= '0;
        result_done     <= '0;
        result_finished <= 1'b0;
      end else begin
        result_fail     <= result_fail | bist_fail;
        result_done     <= result_done | bist_done;
        result_finished <= result_finished || bist_finished;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [7:0]  status;

  assign status = {
    engine_idle[1],
    engine_idle[0],
    ready_sync,
    |result_fail,
    result_finished,
    bist_busy,
    link_in_reset,
    core_in_reset
  };

  assign core_read_addr = req_addr;

  always_comb begin
    read_value = '0;
    case (req_addr)
      REG_ID:                read_value = {ID_VALUE, ID_REVISION, 4'(QUEUE_DEPTH)};
      REG_CONTROL:           read_value = {29'd0, wp_n, link_reset_bit, core_reset_bit};
      REG_STATUS:            read_value = {24'd0, status};
      REG_BIST_CONTROL:      read_value = {30'd0, bist_background, 1'b0};
      REG_BIST_RESULT:       read_value = {5'd0, result_done, 5'd0, result_fail};
      REG_T_CS:              read_value = {24'd0, timing.t_cs};
      REG_T_WHR:             read_value = {24'd0, timing.t_whr};
      REG_T_RHW:             read_value = {24'd0, timing.t_rhw};
      REG_T_ADL:             read_value = {24'd0, timing.t_adl};
      REG_T_WB:              read_value = {24'd0, timing.t_wb};
      REG_T_POLL:            read_value = {16'd0, timing.t_poll};
      REG_T_READ_TIMEOUT:    read_value = {8'd0, timing.t_read_timeout};
      REG_T_PROGRAM_TIMEOUT: read_value = {8'd0, timing.t_program_timeout};
      REG_T_ERASE_TIMEOUT:   read_value = {8'd0, timing.t_erase_timeout};
      REG_T_RESET_TIMEOUT:   read_value = {8'd0, timing.t_reset_timeout};
      default: begin
        if (req_addr[7:6] == 2'b01 && !core_in_reset) begin
          read_value = core_read_data;
        end
      end
    endcase
  end

  // held for the SPI shifter, which loads it at bit 24
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_access) begin
      rd_data <= read_value;
    end
  end

endmodule
