// ----------------------------------------------------------------------------
// nb_pkg.sv : shared types and constants of the bridge
// ----------------------------------------------------------------------------

package nb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int NUM_DIES          = 8;
  localparam int DIES_PER_CHANNEL  = 4;
  localparam int NUM_TAGS          = 32;
  localparam int NUM_SLOTS         = 10;
  localparam int NUM_PROGRAM_SLOTS = 6;
  localparam int PROGRAM_CREDITS   = 6;

  localparam int PAGE_BYTES        = 2048;
  localparam int SPARE_BYTES       = 64;
  localparam int FRAME_PAYLOAD     = PAGE_BYTES + SPARE_BYTES;
  localparam int BANK_WORDS        = 256;
  localparam int SPARE_WORDS       = 16;

  localparam int RX_HEADER_BYTES   = 6;
  localparam int RX_RESET_BYTES    = 3;
  localparam int RX_PROGRAM_BYTES  = RX_HEADER_BYTES + FRAME_PAYLOAD;
  localparam int TX_DATA_BYTES     = 2 + FRAME_PAYLOAD;

  localparam int RX_FIFO_DEPTH     = 32;
  localparam int TX_FIFO_DEPTH     = 32;
  localparam int RX_READY_FREE_MIN = 16;
  localparam int CPL_DEPTH         = 49;
  localparam int CPL_REJECT_HOLD   = 5;
  localparam int BIST_ENTRY_WAIT   = 32;

  typedef logic [4:0]  tag_t;
  typedef logic [2:0]  die_t;
  typedef logic [3:0]  slot_t;
  typedef logic [23:0] row_t;
  typedef logic [7:0]  word_addr_t;
  typedef logic [2:0]  credit_count_t;

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  localparam slot_t SLOT_READ_A0    = 4'd0;
  localparam slot_t SLOT_READ_A1    = 4'd1;
  localparam slot_t SLOT_READ_B0    = 4'd2;
  localparam slot_t SLOT_READ_B1    = 4'd3;
  localparam slot_t SLOT_PROG_FIRST = 4'd4;
  localparam slot_t SLOT_PROG_LAST  = 4'd9;

  typedef enum logic [2:0] {
    SLOT_FREE       = 3'd0,
    SLOT_HOST_WRITE = 3'd1,
    SLOT_PROG_FULL  = 3'd2,
    SLOT_CHAN_A     = 3'd3,
    SLOT_CHAN_B     = 3'd4,
    SLOT_HOST_READ  = 3'd5
  } slot_state_e;

  // --------------------------------------------------------------------------
  // Host link frames
  // --------------------------------------------------------------------------

  typedef enum logic [7:0] {
    RX_PAGE_READ    = 8'h01,
    RX_PAGE_PROGRAM = 8'h02,
    RX_BLOCK_ERASE  = 8'h03,
    RX_DIE_RESET    = 8'h04
  } rx_opcode_e;

  typedef enum logic [7:0] {
    TX_READ_DATA    = 8'h81,
    TX_COMPLETION   = 8'h82,
    TX_CREDIT       = 8'h83,
    TX_CORE_RESET   = 8'h84,
    TX_LINK_RESET   = 8'h85
  } tx_type_e;

  typedef enum logic [3:0] {
    CPL_OK          = 4'h0,
    CPL_TAG_IN_USE  = 4'h1,
    CPL_BAD_DIE     = 4'h2,
    CPL_QUEUE_FULL  = 4'h3,
    CPL_NO_CREDIT   = 4'h4,
    CPL_STATUS_FAIL = 4'h5,
    CPL_DIE_TIMEOUT = 4'h6,
    CPL_ABORTED     = 4'h7,
    CPL_BAD_FRAME   = 4'h8
  } cpl_code_e;

  // FIFO entry on both host link crossings
  typedef struct packed {
    logic       start;
    logic       last;
    logic [7:0] data;
  } link_byte_t;

  // --------------------------------------------------------------------------
  // Commands and completions
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    OP_READ    = 2'd0,
    OP_PROGRAM = 2'd1,
    OP_ERASE   = 2'd2,
    OP_RESET   = 2'd3
  } cmd_op_e;

  typedef struct packed {
    cmd_op_e op;
    tag_t    tag;
    die_t    die;
    row_t    row;
    slot_t   slot;
  } nb_cmd_t;

  typedef struct packed {
    tag_t      tag;
    cpl_code_e code;
  } nb_cpl_t;

  typedef enum logic [2:0] {
    ENTRY_COMPLETION = 3'd0,
    ENTRY_REJECT     = 3'd1,
    ENTRY_READ_DATA  = 3'd2,
    ENTRY_CREDIT     = 3'd3,
    ENTRY_CORE_RESET = 3'd4,
    ENTRY_LINK_RESET = 3'd5
  } cpl_entry_kind_e;

  // --------------------------------------------------------------------------
  // ONFI commands and status bits
  // --------------------------------------------------------------------------

  localparam logic [7:0] ONFI_READ_SETUP    = 8'h00;
  localparam logic [7:0] ONFI_READ_CONFIRM  = 8'h30;
  localparam logic [7:0] ONFI_PROGRAM_SETUP = 8'h80;
  localparam logic [7:0] ONFI_PROGRAM_START = 8'h10;
  localparam logic [7:0] ONFI_ERASE_SETUP   = 8'h60;
  localparam logic [7:0] ONFI_ERASE_START   = 8'hD0;
  localparam logic [7:0] ONFI_READ_STATUS   = 8'h70;
  localparam logic [7:0] ONFI_RESET         = 8'hFF;

  // Kind of one channel bus cycle
  typedef enum logic [1:0] {
    BUS_COMMAND = 2'd0,
    BUS_ADDRESS = 2'd1,
    BUS_WRITE   = 2'd2,
    BUS_READ    = 2'd3
  } bus_kind_e;

  localparam int STATUS_FAIL_BIT  = 0;
  localparam int STATUS_READY_BIT = 6;
  localparam int STATUS_WP_N_BIT  = 7;

  // --------------------------------------------------------------------------
  // NAND timing registers
  // --------------------------------------------------------------------------

  // Gaps are idle core cycles between the end of one bus cycle and the
  // start of the next. Time-outs count core cycles from the confirm strobe.
  typedef struct packed {
    logic [7:0]  t_cs;
    logic [7:0]  t_whr;
    logic [7:0]  t_rhw;
    logic [7:0]  t_adl;
    logic [7:0]  t_wb;
    logic [15:0] t_poll;
    logic [23:0] t_read_timeout;
    logic [23:0] t_program_timeout;
    logic [23:0] t_erase_timeout;
    logic [23:0] t_reset_timeout;
  } nb_timing_t;

  localparam nb_timing_t TIMING_RESET = '{
    t_cs:              8'd8,
    t_whr:             8'd24,
    t_rhw:             8'd24,
    t_adl:             8'd40,
    t_wb:              8'd32,
    t_poll:            16'd1333,
    t_read_timeout:    24'd133_334,
    t_program_timeout: 24'd1_333_334,
    t_erase_timeout:   24'd13_333_334,
    t_reset_timeout:   24'd1_333_334
  };

  localparam nb_timing_t TIMING_DIE = '{
    t_cs:              8'd2,
    t_whr:             8'd10,
    t_rhw:             8'd13,
    t_adl:             8'd7,
    t_wb:              8'd13,
    t_poll:            16'd133,
    t_read_timeout:    24'd6_667,
    t_program_timeout: 24'd93_334,
    t_erase_timeout:   24'd1_333_334,
    t_reset_timeout:   24'd133_334
  };

  // --------------------------------------------------------------------------
  // SPI
  // --------------------------------------------------------------------------

  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ  = 8'h03;

  typedef logic [7:0] reg_addr_t;

  localparam reg_addr_t REG_ID                = 8'h00;
  localparam reg_addr_t REG_CONTROL           = 8'h01;
  localparam reg_addr_t REG_STATUS            = 8'h02;
  localparam reg_addr_t REG_BIST_CONTROL      = 8'h03;
  localparam reg_addr_t REG_BIST_RESULT       = 8'h04;
  localparam reg_addr_t REG_T_CS              = 8'h08;
  localparam reg_addr_t REG_T_WHR             = 8'h09;
  localparam reg_addr_t REG_T_RHW             = 8'h0A;
  localparam reg_addr_t REG_T_ADL             = 8'h0B;
  localparam reg_addr_t REG_T_WB              = 8'h0C;
  localparam reg_addr_t REG_T_POLL            = 8'h0D;
  localparam reg_addr_t REG_T_READ_TIMEOUT    = 8'h0E;
  localparam reg_addr_t REG_T_PROGRAM_TIMEOUT = 8'h0F;
  localparam reg_addr_t REG_T_ERASE_TIMEOUT   = 8'h10;
  localparam reg_addr_t REG_T_RESET_TIMEOUT   = 8'h11;
  localparam reg_addr_t REG_CORE_FIRST        = 8'h40;
  localparam reg_addr_t REG_CREDITS           = 8'h40;
  localparam reg_addr_t REG_TAGS_BUSY         = 8'h41;
  localparam reg_addr_t REG_SLOT_STATE        = 8'h42;
  localparam reg_addr_t REG_QUEUE_COUNT       = 8'h43;
  localparam reg_addr_t REG_FRAMES_RECEIVED   = 8'h44;
  localparam reg_addr_t REG_FRAMES_SENT       = 8'h45;
  localparam reg_addr_t REG_ERRORS            = 8'h46;
  localparam reg_addr_t REG_CORE_LAST         = 8'h46;

  localparam logic [23:0] ID_VALUE    = 24'h534E42;
  localparam logic [3:0]  ID_REVISION = 4'h1;

  localparam int NUM_MACROS = 11;

endpackage
