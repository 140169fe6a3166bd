// ----------------------------------------------------------------------------
// nb_core.sv : bridge core inside the pad ring
// ----------------------------------------------------------------------------

module nb_core
  import nb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic       hrx_clk,
  input  logic [7:0] hrx_data,
  input  logic       hrx_valid,
  output logic       hrx_ready,
  output logic       htx_clk,
  output logic [7:0] htx_data,
  output logic       htx_valid,

  input  logic [7:0] cha_dq_in,
  output logic [7:0] cha_dq_out,
  output logic       cha_dq_oe,
  output logic       cha_cle,
  output logic       cha_ale,
  output logic       cha_we_n,
  output logic       cha_re_n,
  output logic [3:0] cha_ce_n,

  input  logic [7:0] chb_dq_in,
  output logic [7:0] chb_dq_out,
  output logic       chb_dq_oe,
  output logic       chb_cle,
  output logic       chb_ale,
  output logic       chb_we_n,
  output logic       chb_re_n,
  output logic [3:0] chb_ce_n,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  output logic       nand_wp_n
);

  localparam int FIFO_BITS = $clog2(RX_FIFO_DEPTH) + 1;

  // scan stitching replaces this tie
  assign scan_out = 8'd0;

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  logic hrx_root;
  logic spi_root;

  clk_mux u_hrx_clk_mux (
    .clk_func    (hrx_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (hrx_root)
  );

  clk_mux u_spi_clk_mux (
    .clk_func    (spi_sck),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (spi_root)
  );

  clk_buf u_htx_clk_buf (
    .clk_in  (hrx_root),
    .clk_out (htx_clk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic sys_rst_n;
  logic hrx_sys_rst_n;
  logic core_reset_applied;
  logic core_reset_next;
  logic link_front_reset;
  logic link_back_reset;
  logic hrx_soft_reset;
  logic hrx_soft_reset_late;
  logic htx_stop;
  logic chan_a_rst_n;
  logic chan_b_rst_n;
  logic queue_a_rst_n;
  logic queue_b_rst_n;
  logic bank_low_rst_n;
  logic bank_high_rst_n;
  logic host_side_rst_n;
  logic bist_rst_n;
  logic core_rx_rst_n;
  logic core_tx_rst_n;
  logic hrx_rst_n;

  rst_sync u_rst_sync_core (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (sys_rst_n)
  );

  rst_sync u_rst_sync_hrx (
    .clk        (hrx_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (hrx_sys_rst_n)
  );

  sync_2ff u_sync_hrx_reset (
    .clk   (hrx_root),
    .rst_n (hrx_sys_rst_n),
    .d     (link_front_reset),
    .q     (hrx_soft_reset)
  );

  // The host domain enters its soft reset one hrx_clk edge after u_host_tx
  // has been told to stop, so that a frame ends on a byte boundary.
  always_ff @(posedge hrx_root or negedge hrx_sys_rst_n) begin
    if (!hrx_sys_rst_n) begin
      hrx_soft_reset_late <= 1'b0;
    end else begin
      hrx_soft_reset_late <= hrx_soft_reset;
    end
  end

  // Core reset copies
  // Each group of units takes its core reset from its own copy of
  // core_reset_applied, loaded from the same next state, so that no single
  // register drives the reset of the whole core across the die. The keep
  // attribute stops synthesis from merging the copies, which share one input.
  localparam int RESET_CHAN_A    = 0;
  localparam int RESET_CHAN_B    = 1;
  localparam int RESET_QUEUE_A   = 2;
  localparam int RESET_QUEUE_B   = 3;
  localparam int RESET_BANK_LOW  = 4;
  localparam int RESET_BANK_HIGH = 5;
  localparam int RESET_HOST_SIDE = 6;
  localparam int RESET_BIST      = 7;
  localparam int RESET_COPIES    = 8;

  logic [RESET_COPIES-1:0] unit_rst_n;

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_core_reset
    logic applied;

    (* keep *)
    always_ff @(posedge core_clk or negedge sys_rst_n) begin
      if (!sys_rst_n) begin
        applied <= 1'b0;
      end else begin
        applied <= core_reset_next;
      end
    end

    // soft resets are held off in test mode, so that scan sees rst_n alone
    assign unit_rst_n[copy] = sys_rst_n && (test_mode || !applied);
  end

  assign chan_a_rst_n    = unit_rst_n[RESET_CHAN_A];
  assign chan_b_rst_n    = unit_rst_n[RESET_CHAN_B];
  assign queue_a_rst_n   = unit_rst_n[RESET_QUEUE_A];
  assign queue_b_rst_n   = unit_rst_n[RESET_QUEUE_B];
  assign bank_low_rst_n  = unit_rst_n[RESET_BANK_LOW];
  assign bank_high_rst_n = unit_rst_n[RESET_BANK_HIGH];
  assign host_side_rst_n = unit_rst_n[RESET_HOST_SIDE];
  assign bist_rst_n      = unit_rst_n[RESET_BIST];

  assign core_rx_rst_n = host_side_rst_n && (test_mode || !link_front_reset);
  assign core_tx_rst_n = host_side_rst_n && (test_mode || !link_back_reset);
  assign hrx_rst_n     = hrx_sys_rst_n && (test_mode || !hrx_soft_reset_late);
  assign htx_stop      = !test_mode && hrx_soft_reset;

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  nb_timing_t                  timing;

  // receive path
  link_byte_t                  rx_write_data;
  logic                        rx_write;
  logic [FIFO_BITS-1:0]        rx_free;
  link_byte_t                  rx_read_data;
  logic                        rx_read;
  logic                        rx_empty;
  logic [FIFO_BITS-1:0]        rx_used;
  logic                        link_hold;
  logic                        link_live;
  logic                        fifo_released;

  // transmit path
  link_byte_t                  tx_write_data;
  logic                        tx_write;
  logic [FIFO_BITS-1:0]        tx_free;
  link_byte_t                  tx_read_data;
  logic                        tx_read;
  logic                        tx_empty;
  logic [FIFO_BITS-1:0]        tx_used;
  logic [3:0]                  frames_sent_gray;

  // decoder
  logic [NUM_TAGS-1:0]         tag_busy;
  logic                        tag_alloc;
  tag_t                        tag_alloc_tag;
  logic [NUM_DIES-1:0]         queue_full;
  logic [NUM_DIES-1:0]         queue_push;
  nb_cmd_t                     queue_cmd;
  logic                        program_available;
  slot_t                       program_next;
  logic                        program_take;
  logic                        host_write_done;
  logic                        host_write_abort;
  slot_t                       host_write_slot;
  logic                        hw_req;
  slot_t                       hw_slot;
  word_addr_t                  hw_addr;
  logic [63:0]                 hw_wdata;
  logic                        sw_req;
  word_addr_t                  sw_addr;
  logic [31:0]                 sw_wdata;
  logic                        sw_grant;
  logic                        decode_valid;
  nb_cpl_t                     decode_cpl;
  logic                        decode_reject;
  logic                        decode_ready;
  logic                        decode_credit;
  credit_count_t               credits_sent;
  credit_count_t               host_credits;
  logic                        decode_idle;
  logic [31:0]                 frames_received;

  // completions
  logic                        hr_req;
  slot_t                       hr_slot;
  word_addr_t                  hr_addr;
  logic                        hr_rvalid;
  logic [63:0]                 hr_rdata;
  logic                        sr_req;
  word_addr_t                  sr_addr;
  logic                        sr_grant;
  logic                        sr_rvalid;
  slot_t                       match_slot;
  tag_t                        match_tag;
  logic                        match_hit;
  logic                        match_multiple;
  logic                        tag_free;
  tag_t                        tag_free_tag;
  logic                        read_release;
  slot_t                       read_release_slot;
  logic                        reject_hold;
  logic                        cpl_empty;
  credit_count_t               credits_unsent;
  logic [31:0]                 frames_sent;
  logic [31:0]                 errors;

  // slots
  slot_state_e [NUM_SLOTS-1:0] slot_state;
  logic [NUM_SLOTS-1:0]        own_host_write;
  logic [NUM_SLOTS-1:0]        own_host_read;
  logic [NUM_SLOTS-1:0]        own_chan_a;
  logic [NUM_SLOTS-1:0]        own_chan_b;
  logic [3:0]                  read_free;
  logic [1:0]                  credit_return;
  logic                        slot_held;

  // engines, index 0 is channel A
  logic [1:0][3:0]             head_valid;
  nb_cmd_t [1:0][3:0]          head;
  logic [1:0][3:0]             queue_pop;
  logic [1:0]                  bank_req;
  logic [1:0]                  bank_write;
  slot_t [1:0]                 bank_slot;
  word_addr_t [1:0]            bank_addr;
  logic [1:0][63:0]            bank_wdata;
  logic [1:0]                  bank_rvalid;
  logic [1:0][63:0]            bank_rdata;
  logic [1:0]                  spare_req;
  logic [1:0]                  spare_write;
  word_addr_t [1:0]            spare_addr;
  logic [1:0][31:0]            spare_wdata;
  logic [1:0]                  spare_grant;
  logic [1:0]                  spare_rvalid;
  logic [31:0]                 spare_rdata;
  logic [1:0]                  read_take;
  slot_t [1:0]                 read_take_slot;
  tag_t [1:0]                  read_take_tag;
  logic [1:0]                  program_claim;
  slot_t [1:0]                 program_claim_slot;
  logic [1:0]                  program_release;
  slot_t [1:0]                 program_release_slot;
  logic [1:0]                  page_ready_valid;
  slot_t [1:0]                 page_ready_slot;
  logic [1:0]                  page_ready_ready;
  logic [1:0]                  engine_cpl_valid;
  nb_cpl_t [1:0]               engine_cpl;
  logic [1:0]                  engine_cpl_ready;
  logic                        quiesce_req;
  logic [1:0]                  quiesce_ack;
  logic [1:0]                  engine_idle;
  logic [1:0]                  timeout_pulse;

  // die queues
  logic [NUM_DIES-1:0][2:0]    queue_count;

  // banks
  logic [NUM_SLOTS-1:0]        bank_en;
  logic [NUM_SLOTS-1:0]        bank_port_write;
  logic [NUM_SLOTS-1:0][7:0]   bank_port_addr;
  logic [NUM_SLOTS-1:0][63:0]  bank_port_wdata;
  logic [NUM_SLOTS-1:0]        bank_port_rvalid;
  logic [NUM_SLOTS-1:0][63:0]  bank_port_rdata;

  // memory BIST
  logic                        bist_start;
  logic                        bist_background;
  logic                        bist_link_hold;
  logic                        bist_busy;
  logic                        bist_finished;
  logic                        bist_clear;
  logic [NUM_MACROS-1:0]       macro_done;
  logic [NUM_MACROS-1:0]       bist_en;
  logic [NUM_MACROS-1:0]       bist_men;
  logic [NUM_MACROS-1:0]       bist_wen;
  logic [NUM_MACROS-1:0]       bist_ren;
  logic [7:0]                  bist_addr;
  logic [1:0]                  bist_pattern;
  logic [NUM_MACROS-1:0]       bist_mismatch;
  logic [NUM_MACROS-1:0]       bist_fail;
  logic [NUM_MACROS-1:0]       bist_done;

  // SPI
  logic                        req_toggle;
  logic                        req_write;
  reg_addr_t                   req_addr;
  logic [31:0]                 req_wdata;
  logic [31:0]                 spi_rd_data;
  reg_addr_t                   core_read_addr;
  logic [31:0]                 core_read_data;
  logic                        link_reset;
  logic                        wp_n;

  assign nand_wp_n = wp_n;

  // ==========================================================================
  // Host link
  // ==========================================================================

  host_rx u_host_rx (
    .hrx_clk            (hrx_root),
    .rst_n              (hrx_rst_n),
    .hrx_data           (hrx_data),
    .hrx_valid          (hrx_valid),
    .hrx_ready          (hrx_ready),
    .link_hold          (link_hold),
    .core_fifo_released (fifo_released),
    .link_live          (link_live),
    .fifo_free          (rx_free),
    .fifo_write         (rx_write),
    .fifo_data          (rx_write_data)
  );

  async_fifo #(
    .WIDTH ($bits(link_byte_t)),
    .DEPTH (RX_FIFO_DEPTH)
  ) u_rx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (hrx_root),
    .wr_rst_n (hrx_rst_n),
    .wr_en    (rx_write),
    .wr_data  (rx_write_data),
    .wr_free  (rx_free),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rx_rst_n),
    .rd_en    (rx_read),
    .rd_data  (rx_read_data),
    .rd_empty (rx_empty),
    .rd_used  (rx_used)
  );

  async_fifo #(
    .WIDTH ($bits(link_byte_t)),
    .DEPTH (TX_FIFO_DEPTH)
  ) u_tx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_rst_n (core_tx_rst_n),
    .wr_en    (tx_write),
    .wr_data  (tx_write_data),
    .wr_free  (tx_free),
    .rd_clk   (hrx_root),
    .rd_rst_n (hrx_rst_n),
    .rd_en    (tx_read),
    .rd_data  (tx_read_data),
    .rd_empty (tx_empty),
    .rd_used  (tx_used)
  );

  host_tx u_host_tx (
    .hrx_clk          (hrx_root),
    .rst_n            (hrx_rst_n),
    .count_rst_n      (hrx_sys_rst_n),
    .stop             (htx_stop),
    .fifo_data        (tx_read_data),
    .fifo_empty       (tx_empty),
    .fifo_used        (tx_used),
    .fifo_read        (tx_read),
    .htx_data         (htx_data),
    .htx_valid        (htx_valid),
    .frames_sent_gray (frames_sent_gray)
  );

  // one register ahead of the synchronizer in u_host_rx
  always_ff @(posedge core_clk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      link_hold <= 1'b0;
    end else begin
      link_hold <= reject_hold || bist_link_hold;
    end
  end

  cmd_decode u_decode (
    .core_clk          (core_clk),
    .rst_n             (host_side_rst_n),
    .link_reset        (link_front_reset),
    .rx_data           (rx_read_data),
    .rx_empty          (rx_empty),
    .rx_read           (rx_read),
    .tag_busy          (tag_busy),
    .tag_alloc         (tag_alloc),
    .tag_alloc_tag     (tag_alloc_tag),
    .queue_full        (queue_full),
    .queue_push        (queue_push),
    .queue_cmd         (queue_cmd),
    .program_available (program_available),
    .program_next      (program_next),
    .program_take      (program_take),
    .host_write_done   (host_write_done),
    .host_write_abort  (host_write_abort),
    .host_write_slot   (host_write_slot),
    .hw_req            (hw_req),
    .hw_slot           (hw_slot),
    .hw_addr           (hw_addr),
    .hw_wdata          (hw_wdata),
    .sw_req            (sw_req),
    .sw_addr           (sw_addr),
    .sw_wdata          (sw_wdata),
    .sw_grant          (sw_grant),
    .cpl_valid         (decode_valid),
    .cpl               (decode_cpl),
    .cpl_reject        (decode_reject),
    .cpl_ready         (decode_ready),
    .decode_credit     (decode_credit),
    .credits_sent      (credits_sent),
    .host_credits      (host_credits),
    .idle              (decode_idle),
    .frames_received   (frames_received)
  );

  // ==========================================================================
  // Tags, slots and completions
  // ==========================================================================

  tag_table u_tags (
    .core_clk       (core_clk),
    .rst_n          (host_side_rst_n),
    .scan_en        (scan_en),
    .alloc          (tag_alloc),
    .alloc_tag      (tag_alloc_tag),
    .free           (tag_free),
    .free_tag       (tag_free_tag),
    .bind_a         (read_take[0]),
    .bind_a_tag     (read_take_tag[0]),
    .bind_a_slot    (read_take_slot[0]),
    .bind_b         (read_take[1]),
    .bind_b_tag     (read_take_tag[1]),
    .bind_b_slot    (read_take_slot[1]),
    .busy           (tag_busy),
    .match_slot     (match_slot),
    .match_tag      (match_tag),
    .match_hit      (match_hit),
    .match_multiple (match_multiple)
  );

  slot_pool u_slots (
    .core_clk               (core_clk),
    .rst_n                  (host_side_rst_n),
    .program_available      (program_available),
    .program_next           (program_next),
    .program_take           (program_take),
    .host_write_done        (host_write_done),
    .host_write_abort       (host_write_abort),
    .host_write_slot        (host_write_slot),
    .read_take_a            (read_take[0]),
    .read_take_a_slot       (read_take_slot[0]),
    .read_take_b            (read_take[1]),
    .read_take_b_slot       (read_take_slot[1]),
    .program_claim_a        (program_claim[0]),
    .program_claim_a_slot   (program_claim_slot[0]),
    .program_claim_b        (program_claim[1]),
    .program_claim_b_slot   (program_claim_slot[1]),
    .program_release_a      (program_release[0]),
    .program_release_a_slot (program_release_slot[0]),
    .program_release_b      (program_release[1]),
    .program_release_b_slot (program_release_slot[1]),
    .page_ready_take_a      (page_ready_valid[0] && page_ready_ready[0]),
    .page_ready_take_a_slot (page_ready_slot[0]),
    .page_ready_take_b      (page_ready_valid[1] && page_ready_ready[1]),
    .page_ready_take_b_slot (page_ready_slot[1]),
    .read_release           (read_release),
    .read_release_slot      (read_release_slot),
    .slot_state             (slot_state),
    .own_host_write         (own_host_write),
    .own_host_read          (own_host_read),
    .own_chan_a             (own_chan_a),
    .own_chan_b             (own_chan_b),
    .read_free              (read_free),
    .credit_return          (credit_return),
    .any_held               (slot_held)
  );

  cpl_queue u_cpl (
    .core_clk           (core_clk),
    .sys_rst_n          (sys_rst_n),
    .rst_n              (host_side_rst_n),
    .scan_en            (scan_en),
    .core_reset         (quiesce_req),
    .core_reset_applied (core_reset_applied),
    .link_reset         (link_reset),
    .link_back_reset    (link_back_reset),
    .decode_valid       (decode_valid),
    .decode_cpl         (decode_cpl),
    .decode_reject      (decode_reject),
    .decode_ready       (decode_ready),
    .cpl_valid_a        (engine_cpl_valid[0]),
    .cpl_a              (engine_cpl[0]),
    .cpl_ready_a        (engine_cpl_ready[0]),
    .cpl_valid_b        (engine_cpl_valid[1]),
    .cpl_b              (engine_cpl[1]),
    .cpl_ready_b        (engine_cpl_ready[1]),
    .page_ready_valid_a (page_ready_valid[0]),
    .page_ready_slot_a  (page_ready_slot[0]),
    .page_ready_ready_a (page_ready_ready[0]),
    .page_ready_valid_b (page_ready_valid[1]),
    .page_ready_slot_b  (page_ready_slot[1]),
    .page_ready_ready_b (page_ready_ready[1]),
    .credit_return      (credit_return),
    .decode_credit      (decode_credit),
    .timeout_a          (timeout_pulse[0]),
    .timeout_b          (timeout_pulse[1]),
    .tx_write           (tx_write),
    .tx_data            (tx_write_data),
    .tx_free            (tx_free),
    .hr_req             (hr_req),
    .hr_slot            (hr_slot),
    .hr_addr            (hr_addr),
    .hr_rvalid          (hr_rvalid),
    .hr_rdata           (hr_rdata),
    .sr_req             (sr_req),
    .sr_addr            (sr_addr),
    .sr_grant           (sr_grant),
    .sr_rvalid          (sr_rvalid),
    .sr_rdata           (spare_rdata),
    .match_slot         (match_slot),
    .match_tag          (match_tag),
    .match_hit          (match_hit),
    .frames_sent_gray   (frames_sent_gray),
    .tag_free           (tag_free),
    .tag_free_tag       (tag_free_tag),
    .read_release       (read_release),
    .read_release_slot  (read_release_slot),
    .credits_sent       (credits_sent),
    .reject_hold        (reject_hold),
    .empty              (cpl_empty),
    .credits_unsent     (credits_unsent),
    .frames_sent        (frames_sent),
    .errors             (errors)
  );

  // ==========================================================================
  // Die queues
  // ==========================================================================

  for (genvar die = 0; die < NUM_DIES; die++) begin : g_queue
    die_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .core_clk   (core_clk),
      .rst_n      ((die < 4) ? queue_a_rst_n : queue_b_rst_n),
      .scan_en    (scan_en),
      .push       (queue_push[die]),
      .push_cmd   (queue_cmd),
      .full       (queue_full[die]),
      .count      (queue_count[die]),
      .head_valid (head_valid[die / 4][die % 4]),
      .head       (head[die / 4][die % 4]),
      .pop        (queue_pop[die / 4][die % 4])
    );
  end

  // ==========================================================================
  // Channel engines
  // ==========================================================================

  logic [1:0][7:0] dq_in;
  logic [1:0][7:0] dq_out;
  logic [1:0]      dq_oe;
  logic [1:0]      cle;
  logic [1:0]      ale;
  logic [1:0]      we_n;
  logic [1:0]      re_n;
  logic [1:0][3:0] ce_n;

  assign dq_in[0]   = cha_dq_in;
  assign dq_in[1]   = chb_dq_in;
  assign cha_dq_out = dq_out[0];
  assign cha_dq_oe  = dq_oe[0];
  assign cha_cle    = cle[0];
  assign cha_ale    = ale[0];
  assign cha_we_n   = we_n[0];
  assign cha_re_n   = re_n[0];
  assign cha_ce_n   = ce_n[0];
  assign chb_dq_out = dq_out[1];
  assign chb_dq_oe  = dq_oe[1];
  assign chb_cle    = cle[1];
  assign chb_ale    = ale[1];
  assign chb_we_n   = we_n[1];
  assign chb_re_n   = re_n[1];
  assign chb_ce_n   = ce_n[1];

  chan_engine #(
    .CHANNEL (0)
  ) u_chan_a (
    .core_clk             (core_clk),
    .rst_n                (chan_a_rst_n),
    .scan_en              (scan_en),
    .timing               (timing),
    .queue_head_valid     (head_valid[0]),
    .queue_head           (head[0]),
    .queue_pop            (queue_pop[0]),
    .bank_req             (bank_req[0]),
    .bank_write           (bank_write[0]),
    .bank_slot            (bank_slot[0]),
    .bank_addr            (bank_addr[0]),
    .bank_wdata           (bank_wdata[0]),
    .bank_rvalid          (bank_rvalid[0]),
    .bank_rdata           (bank_rdata[0]),
    .spare_req            (spare_req[0]),
    .spare_write          (spare_write[0]),
    .spare_addr           (spare_addr[0]),
    .spare_wdata          (spare_wdata[0]),
    .spare_grant          (spare_grant[0]),
    .spare_rvalid         (spare_rvalid[0]),
    .spare_rdata          (spare_rdata),
    .read_slot_free       (read_free[1:0]),
    .read_take            (read_take[0]),
    .read_take_slot       (read_take_slot[0]),
    .read_take_tag        (read_take_tag[0]),
    .program_claim        (program_claim[0]),
    .program_claim_slot   (program_claim_slot[0]),
    .program_release      (program_release[0]),
    .program_release_slot (program_release_slot[0]),
    .page_ready_valid     (page_ready_valid[0]),
    .page_ready_slot      (page_ready_slot[0]),
    .page_ready_ready     (page_ready_ready[0]),
    .cpl_valid            (engine_cpl_valid[0]),
    .cpl                  (engine_cpl[0]),
    .cpl_ready            (engine_cpl_ready[0]),
    .quiesce_req          (quiesce_req),
    .quiesce_ack          (quiesce_ack[0]),
    .idle                 (engine_idle[0]),
    .timeout_pulse        (timeout_pulse[0]),
    .dq_in                (dq_in[0]),
    .dq_out               (dq_out[0]),
    .dq_oe                (dq_oe[0]),
    .cle                  (cle[0]),
    .ale                  (ale[0]),
    .we_n                 (we_n[0]),
    .re_n                 (re_n[0]),
    .ce_n                 (ce_n[0])
  );

  chan_engine #(
    .CHANNEL (1)
  ) u_chan_b (
    .core_clk             (core_clk),
    .rst_n                (chan_b_rst_n),
    .scan_en              (scan_en),
    .timing               (timing),
    .queue_head_valid     (head_valid[1]),
    .queue_head           (head[1]),
    .queue_pop            (queue_pop[1]),
    .bank_req             (bank_req[1]),
    .bank_write           (bank_write[1]),
    .bank_slot            (bank_slot[1]),
    .bank_addr            (bank_addr[1]),
    .bank_wdata           (bank_wdata[1]),
    .bank_rvalid          (bank_rvalid[1]),
    .bank_rdata           (bank_rdata[1]),
    .spare_req            (spare_req[1]),
    .spare_write          (spare_write[1]),
    .spare_addr           (spare_addr[1]),
    .spare_wdata          (spare_wdata[1]),
    .spare_grant          (spare_grant[1]),
    .spare_rvalid         (spare_rvalid[1]),
    .spare_rdata          (spare_rdata),
    .read_slot_free       (read_free[3:2]),
    .read_take            (read_take[1]),
    .read_take_slot       (read_take_slot[1]),
    .read_take_tag        (read_take_tag[1]),
    .program_claim        (program_claim[1]),
    .program_claim_slot   (program_claim_slot[1]),
    .program_release      (program_release[1]),
    .program_release_slot (program_release_slot[1]),
    .page_ready_valid     (page_ready_valid[1]),
    .page_ready_slot      (page_ready_slot[1]),
    .page_ready_ready     (page_ready_ready[1]),
    .cpl_valid            (engine_cpl_valid[1]),
    .cpl                  (engine_cpl[1]),
    .cpl_ready            (engine_cpl_ready[1]),
    .quiesce_req          (quiesce_req),
    .quiesce_ack          (quiesce_ack[1]),
    .idle                 (engine_idle[1]),
    .timeout_pulse        (timeout_pulse[1]),
    .dq_in                (dq_in[1]),
    .dq_out               (dq_out[1]),
    .dq_oe                (dq_oe[1]),
    .cle                  (cle[1]),
    .ale                  (ale[1]),
    .we_n                 (we_n[1]),
    .re_n                 (re_n[1]),
    .ce_n                 (ce_n[1])
  );

  // ==========================================================================
  // Banks and spare RAM
  // ==========================================================================

  bank_xbar u_xbar (
    .core_clk    (core_clk),
    .rst_n       (host_side_rst_n),
    .own_hw      (own_host_write),
    .own_hr      (own_host_read),
    .own_ca      (own_chan_a),
    .own_cb      (own_chan_b),
    .hw_req      (hw_req),
    .hw_slot     (hw_slot),
    .hw_addr     (hw_addr),
    .hw_wdata    (hw_wdata),
    .hr_req      (hr_req),
    .hr_slot     (hr_slot),
    .hr_addr     (hr_addr),
    .hr_rvalid   (hr_rvalid),
    .hr_rdata    (hr_rdata),
    .ca_req      (bank_req[0]),
    .ca_write    (bank_write[0]),
    .ca_slot     (bank_slot[0]),
    .ca_addr     (bank_addr[0]),
    .ca_wdata    (bank_wdata[0]),
    .ca_rvalid   (bank_rvalid[0]),
    .ca_rdata    (bank_rdata[0]),
    .cb_req      (bank_req[1]),
    .cb_write    (bank_write[1]),
    .cb_slot     (bank_slot[1]),
    .cb_addr     (bank_addr[1]),
    .cb_wdata    (bank_wdata[1]),
    .cb_rvalid   (bank_rvalid[1]),
    .cb_rdata    (bank_rdata[1]),
    .bank_en     (bank_en),
    .bank_write  (bank_port_write),
    .bank_addr   (bank_port_addr),
    .bank_wdata  (bank_port_wdata),
    .bank_rvalid (bank_port_rvalid),
    .bank_rdata  (bank_port_rdata)
  );

  for (genvar bank = 0; bank < NUM_SLOTS; bank++) begin : g_bank
    bank_port u_port (
      .core_clk      (core_clk),
      .rst_n         ((bank < NUM_SLOTS / 2) ? bank_low_rst_n : bank_high_rst_n),
      .scan_en       (scan_en),
      .en            (bank_en[bank]),
      .write         (bank_port_write[bank]),
      .addr          (bank_port_addr[bank]),
      .wdata         (bank_port_wdata[bank]),
      .rvalid        (bank_port_rvalid[bank]),
      .rdata         (bank_port_rdata[bank]),
      .bist_en       (bist_en[bank]),
      .bist_men      (bist_men[bank]),
      .bist_wen      (bist_wen[bank]),
      .bist_ren      (bist_ren[bank]),
      .bist_addr     (bist_addr),
      .bist_pattern  (bist_pattern),
      .bist_mismatch (bist_mismatch[bank])
    );
  end

  spare_port u_spare (
    .core_clk      (core_clk),
    .rst_n         (bank_high_rst_n),
    .scan_en       (scan_en),
    .hw_req        (sw_req),
    .hw_addr       (sw_addr),
    .hw_wdata      (sw_wdata),
    .hw_grant      (sw_grant),
    .hr_req        (sr_req),
    .hr_addr       (sr_addr),
    .hr_grant      (sr_grant),
    .hr_rvalid     (sr_rvalid),
    .ca_req        (spare_req[0]),
    .ca_write      (spare_write[0]),
    .ca_addr       (spare_addr[0]),
    .ca_wdata      (spare_wdata[0]),
    .ca_grant      (spare_grant[0]),
    .ca_rvalid     (spare_rvalid[0]),
    .cb_req        (spare_req[1]),
    .cb_write      (spare_write[1]),
    .cb_addr       (spare_addr[1]),
    .cb_wdata      (spare_wdata[1]),
    .cb_grant      (spare_grant[1]),
    .cb_rvalid     (spare_rvalid[1]),
    .rdata         (spare_rdata),
    .bist_en       (bist_en[NUM_SLOTS]),
    .bist_men      (bist_men[NUM_SLOTS]),
    .bist_wen      (bist_wen[NUM_SLOTS]),
    .bist_ren      (bist_ren[NUM_SLOTS]),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_mismatch (bist_mismatch[NUM_SLOTS])
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  mbist_ctrl u_mbist (
    .core_clk      (core_clk),
    .rst_n         (bist_rst_n),
    .start         (bist_start),
    .background    (bist_background),
    .decode_idle   (decode_idle),
    .rx_fifo_empty (rx_empty),
    .tx_fifo_empty (tx_free == FIFO_BITS'(unsigned'(TX_FIFO_DEPTH))),
    .cpl_empty     (cpl_empty),
    .tag_busy      (tag_busy),
    .slot_held     (slot_held),
    .engine_idle   (engine_idle),
    .link_hold     (bist_link_hold),
    .busy          (bist_busy),
    .finished      (bist_finished),
    .clear         (bist_clear),
    .macro_done    (macro_done),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern)
  );

  mbist_cmp u_mbist_cmp (
    .core_clk      (core_clk),
    .rst_n         (bist_rst_n),
    .clear         (bist_clear),
    .macro_done    (macro_done),
    .bist_mismatch (bist_mismatch),
    .fail          (bist_fail),
    .done          (bist_done)
  );

  // ==========================================================================
  // SPI and registers
  // ==========================================================================

  spi_slave u_spi (
    .spi_clk    (spi_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rd_data    (spi_rd_data)
  );

  cfg_regs #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_cfg (
    .core_clk           (core_clk),
    .rst_n              (sys_rst_n),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .rd_data            (spi_rd_data),
    .core_read_addr     (core_read_addr),
    .core_read_data     (core_read_data),
    .timing             (timing),
    .wp_n               (wp_n),
    .quiesce_req        (quiesce_req),
    .quiesce_ack        (quiesce_ack),
    .link_live          (link_live),
    .core_reset_applied (core_reset_applied),
    .core_reset_next    (core_reset_next),
    .link_front_reset   (link_front_reset),
    .link_back_reset    (link_back_reset),
    .fifo_released      (fifo_released),
    .link_reset         (link_reset),
    .hrx_ready          (hrx_ready),
    .engine_idle        (engine_idle),
    .bist_start         (bist_start),
    .bist_background    (bist_background),
    .bist_busy          (bist_busy),
    .bist_finished      (bist_finished),
    .bist_fail          (bist_fail),
    .bist_done          (bist_done)
  );

  // core registers, 40h and above
  always_comb begin
    core_read_data = '0;
    case (core_read_addr)
      REG_CREDITS:         core_read_data = {25'd0, credits_unsent, 1'b0, host_credits};
      REG_TAGS_BUSY:       core_read_data = tag_busy;
      REG_SLOT_STATE:      core_read_data = {2'd0, slot_state};
      REG_QUEUE_COUNT:     core_read_data = {8'd0, queue_count};
      REG_FRAMES_RECEIVED: core_read_data = frames_received;
      REG_FRAMES_SENT:     core_read_data = frames_sent;
      REG_ERRORS:          core_read_data = errors;
      default: ;
    endcase
  end

endmodule
