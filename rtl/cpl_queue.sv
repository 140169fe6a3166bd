// ----------------------------------------------------------------------------
// cpl_queue.sv : completion order, transmit frames and retire
// ----------------------------------------------------------------------------

module cpl_queue
  import nb_pkg::*;
#(
  parameter int FIFO_DEPTH = TX_FIFO_DEPTH
) (
  input  logic                          core_clk,
  input  logic                          sys_rst_n,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // resets in progress
  input  logic                          core_reset,
  input  logic                          core_reset_applied,
  input  logic                          link_reset,
  input  logic                          link_back_reset,

  // events
  input  logic                          decode_valid,
  input  nb_cpl_t                       decode_cpl,
  input  logic                          decode_reject,
  output logic                          decode_ready,

  input  logic                          cpl_valid_a,
  input  nb_cpl_t                       cpl_a,
  output logic                          cpl_ready_a,
  input  logic                          cpl_valid_b,
  input  nb_cpl_t                       cpl_b,
  output logic                          cpl_ready_b,

  input  logic                          page_ready_valid_a,
  input  slot_t                         page_ready_slot_a,
  output logic                          page_ready_ready_a,
  input  logic                          page_ready_valid_b,
  input  slot_t                         page_ready_slot_b,
  output logic                          page_ready_ready_b,

  input  logic [1:0]                    credit_return,
  input  logic                          decode_credit,
  input  logic                          timeout_a,
  input  logic                          timeout_b,

  // transmit FIFO
  output logic                          tx_write,
  output link_byte_t                    tx_data,
  input  logic [$clog2(FIFO_DEPTH):0]   tx_free,

  // host read bank port
  output logic                          hr_req,
  output slot_t                         hr_slot,
  output word_addr_t                    hr_addr,
  input  logic                          hr_rvalid,
  input  logic [63:0]                   hr_rdata,

  // host read spare port
  output logic                          sr_req,
  output word_addr_t                    sr_addr,
  input  logic                          sr_grant,
  input  logic                          sr_rvalid,
  input  logic [31:0]                   sr_rdata,

  // tag match
  output slot_t                         match_slot,
  input  tag_t                          match_tag,
  input  logic                          match_hit,

  // frames sent
  input  logic [3:0]                    frames_sent_gray,
  output logic                          tag_free,
  output tag_t                          tag_free_tag,
  output logic                          read_release,
  output slot_t                         read_release_slot,
  output credit_count_t                 credits_sent,

  output logic                          reject_hold,
  output logic                          empty,
  output credit_count_t                 credits_unsent,
  output logic [31:0]                   frames_sent,
  output logic [31:0]                   errors
);

  localparam int INDEX_BITS = $clog2(CPL_DEPTH);
  localparam int COUNT_BITS = $clog2(CPL_DEPTH + 1);
  localparam int FREE_BITS  = $clog2(FIFO_DEPTH) + 1;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  function automatic index_t index_next(input index_t index);
    return (index == index_t'(CPL_DEPTH - 1)) ? index_t'(0) : index + index_t'(1);
  endfunction

  // --------------------------------------------------------------------------
  // Tag match for read pages
  // --------------------------------------------------------------------------

  // The tag of a read page is looked up when the page is handed over, so the
  // entry holds it from then on. The row stays valid until the frame is sent.
  logic [1:0] page_stage;
  logic       page_engine_b;
  logic       page_append;
  logic       page_taken;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_stage    <= 2'd0;
      page_engine_b <= 1'b0;
      match_slot    <= '0;
    end else begin
      case (page_stage)
        2'd0: begin
          if (page_ready_valid_a || page_ready_valid_b) begin
            page_stage    <= 2'd1;
            page_engine_b <= !page_ready_valid_a || (page_ready_valid_b && !page_engine_b);
            match_slot    <= (!page_ready_valid_a || (page_ready_valid_b && !page_engine_b))
                           ? page_ready_slot_b : page_ready_slot_a;
          end
        end
        2'd1: begin
          page_stage <= 2'd2;
        end
        default: begin
          if (page_taken) begin
            page_stage <= 2'd0;
          end
        end
      endcase
    end
  end

  assign page_append        = (page_stage == 2'd2);
  assign page_ready_ready_a = page_taken && !page_engine_b;
  assign page_ready_ready_b = page_taken && page_engine_b;

  // --------------------------------------------------------------------------
  // Queue state
  // --------------------------------------------------------------------------

  index_t        read_index;
  index_t        build_index;
  index_t        write_index;
  count_t        total_count;
  count_t        built_count;
  count_t        fixed_count;
  count_t        reject_count;
  credit_count_t pending_credits;
  logic          credit_entry_held;
  logic [1:0]    link_entries;
  logic [15:0]   link_owed;
  logic          link_room;
  logic          link_owed_full;
  logic          link_owed_none;
  logic          link_count;
  logic          link_entry_due;
  logic          link_reset_seen;
  logic          link_frame_armed;
  logic          link_waiting;
  logic [3:0]    link_ahead;
  logic          error_append;
  logic [1:0]    timeout_count;

  logic          queue_full;

  assign queue_full = (total_count == count_t'(CPL_DEPTH));

  // --------------------------------------------------------------------------
  // Append, one event per cycle
  // --------------------------------------------------------------------------

  logic            append;
  cpl_entry_kind_e append_kind;
  tag_t            append_tag;
  logic [3:0]      append_field;
  logic            link_append;
  logic            credit_append;
  logic            build_idle;
  logic            grant_a;
  logic            grant_b;

  always_comb begin
    append        = 1'b0;
    append_kind   = ENTRY_COMPLETION;
    append_tag    = '0;
    append_field  = '0;
    decode_ready  = 1'b0;
    link_append   = 1'b0;
    grant_a       = 1'b0;
    grant_b       = 1'b0;
    page_taken    = 1'b0;
    credit_append = 1'b0;

    if (!queue_full) begin
      if (decode_valid) begin
        append       = 1'b1;
        append_kind  = decode_reject ? ENTRY_REJECT : ENTRY_COMPLETION;
        append_tag   = decode_cpl.tag;
        append_field = decode_cpl.code;
        decode_ready = 1'b1;
      end else if (link_entry_due && link_room) begin
        append      = 1'b1;
        append_kind = ENTRY_LINK_RESET;
        link_append = 1'b1;
      end else if (cpl_valid_a) begin
        append       = 1'b1;
        append_tag   = cpl_a.tag;
        append_field = cpl_a.code;
        grant_a      = 1'b1;
      end else if (cpl_valid_b) begin
        append       = 1'b1;
        append_tag   = cpl_b.tag;
        append_field = cpl_b.code;
        grant_b      = 1'b1;
      end else if (page_append) begin
        append       = 1'b1;
        append_kind  = ENTRY_READ_DATA;
        append_tag   = match_tag;
        append_field = match_slot;
        page_taken   = 1'b1;
      end else if (pending_credits != '0 && !credit_entry_held && build_idle
                   && built_count == total_count) begin
        append        = 1'b1;
        append_kind   = ENTRY_CREDIT;
        credit_append = 1'b1;
      end
    end
  end

  assign cpl_ready_a = grant_a;
  assign cpl_ready_b = grant_b;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic            fix_credits;
  logic            fix_carrier;
  credit_count_t   fix_value;

  cpl_entry_kind_e entry_kind    [CPL_DEPTH];
  tag_t            entry_tag     [CPL_DEPTH];
  logic [3:0]      entry_field   [CPL_DEPTH];
  credit_count_t   entry_credits [CPL_DEPTH];

  for (genvar e = 0; e < CPL_DEPTH; e++) begin : g_entry
    logic            main_clk;
    logic            credit_clk;
    cpl_entry_kind_e kind;
    tag_t            tag;
    logic [3:0]      field;
    credit_count_t   credits;

    clk_gate u_gate_main (
      .clk     (core_clk),
      .enable  (append && write_index == index_t'(e)),
      .scan_en (scan_en),
      .gclk    (main_clk)
    );

    clk_gate u_gate_credits (
      .clk     (core_clk),
      .enable  (fix_credits && build_index == index_t'(e)),
      .scan_en (scan_en),
      .gclk    (credit_clk)
    );

    always_ff @(posedge main_clk) begin
      kind  <= append_kind;
      tag   <= append_tag;
      field <= append_field;
    end

    always_ff @(posedge credit_clk) begin
      credits <= fix_value;
    end

    assign entry_kind[e]    = kind;
    assign entry_tag[e]     = tag;
    assign entry_field[e]   = field;
    assign entry_credits[e] = credits;
  end

  // --------------------------------------------------------------------------
  // Frames sent
  // --------------------------------------------------------------------------

  // The sent count and its synchronizers are cleared by rst_n alone, like the
  // counter in the host domain, so no soft reset can make the count jump.
  logic [3:0] sent_gray;
  logic [3:0] sent_bin;
  logic [3:0] retired_bin;
  logic       retire_event;

  for (genvar i = 0; i < 4; i++) begin : g_sent_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (sys_rst_n),
      .d     (frames_sent_gray[i]),
      .q     (sent_gray[i])
    );
  end

  assign sent_bin[3] = sent_gray[3];
  assign sent_bin[2] = sent_bin[3] ^ sent_gray[2];
  assign sent_bin[1] = sent_bin[2] ^ sent_gray[1];
  assign sent_bin[0] = sent_bin[1] ^ sent_gray[0];

  assign retire_event = (sent_bin != retired_bin);

  always_ff @(posedge core_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      retired_bin <= 4'd0;
    end else if (retire_event) begin
      retired_bin <= retired_bin + 4'd1;
    end
  end

  // the core reset frame goes first after a core reset, and only then
  logic core_frame_due;
  logic core_frame_built;
  logic core_frame_retire;

  assign core_frame_retire = retire_event && core_frame_due && core_frame_built;

  always_ff @(posedge core_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      core_frame_due <= 1'b0;
    end else if (core_reset_applied) begin
      core_frame_due <= 1'b1;
    end else if (core_frame_retire) begin
      core_frame_due <= 1'b0;
    end
  end

  // A core reset written while LINK_RESET is already set cancels that link
  // reset's frame. The core reset clears the queue state, so the order of
  // the two writes is kept here, outside it, until LINK_RESET is cleared.
  logic link_alone;
  logic link_before_core;

  always_ff @(posedge core_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      link_alone       <= 1'b0;
      link_before_core <= 1'b0;
    end else begin
      link_alone       <= link_reset && !core_reset;
      link_before_core <= link_reset && (link_before_core || (core_reset && link_alone));
    end
  end

  // --------------------------------------------------------------------------
  // Retire
  // --------------------------------------------------------------------------

  logic            entry_retire;
  logic            retire_seen;
  cpl_entry_kind_e retire_kind;

  assign retire_kind  = entry_kind[read_index];
  assign entry_retire = retire_event && !core_frame_retire && (total_count != '0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_free          <= 1'b0;
      tag_free_tag      <= '0;
      read_release      <= 1'b0;
      read_release_slot <= '0;
      credits_sent      <= '0;
      retire_seen       <= 1'b0;
      frames_sent       <= '0;
    end else begin
      tag_free          <= entry_retire
                        && (retire_kind == ENTRY_COMPLETION || retire_kind == ENTRY_READ_DATA);
      tag_free_tag      <= entry_tag[read_index];
      read_release      <= entry_retire && (retire_kind == ENTRY_READ_DATA);
      read_release_slot <= entry_field[read_index];
      credits_sent      <= entry_retire ? entry_credits[read_index] : credit_count_t'(0);
      // FRAMES_SENT counts a cycle after the retire, off the synchronizer
      // path.
      retire_seen       <= retire_event;
      if (retire_seen) begin
        frames_sent <= frames_sent + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame builder
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_HEADER,
    BUILD_PAYLOAD
  } build_state_e;

  build_state_e    build_state;
  logic            build_core;
  cpl_entry_kind_e build_kind;
  logic [1:0]      header_index;
  credit_count_t   frame_credits;
  logic            build_start;
  logic            build_entry_start;
  logic            build_done;
  logic            byte_write;
  logic            fifo_space;
  logic            payload_ready;

  assign build_idle        = (build_state == BUILD_IDLE);
  assign build_entry_start = build_idle && !link_back_reset && !core_frame_due
                          && (built_count != total_count);
  assign build_start       = build_idle && !link_back_reset
                          && ((core_frame_due && !core_frame_built) || build_entry_start);
  assign fix_credits       = build_entry_start && (built_count == fixed_count);

  // A read data frame has no credits byte. It is fixed at zero and leaves
  // the waiting credits to the next frame that carries them.
  assign fix_carrier       = fix_credits && (entry_kind[build_index] != ENTRY_READ_DATA);
  assign fix_value         = fix_carrier ? pending_credits : credit_count_t'(0);
  assign fifo_space        = (tx_free != '0);

  // header bytes
  logic [7:0] header_byte;
  logic       header_last;
  logic       header_end;

  always_comb begin
    header_byte = '0;
    header_last = 1'b0;
    case (header_index)
      2'd0: begin
        if (build_core) begin
          header_byte = TX_CORE_RESET;
        end else begin
          case (build_kind)
            ENTRY_READ_DATA:  header_byte = TX_READ_DATA;
            ENTRY_CREDIT:     header_byte = TX_CREDIT;
            ENTRY_LINK_RESET: header_byte = TX_LINK_RESET;
            default:          header_byte = TX_COMPLETION;
          endcase
        end
      end
      2'd1: begin
        if (build_core) begin
          header_byte = 8'(PROGRAM_CREDITS);
        end else if (build_kind == ENTRY_CREDIT || build_kind == ENTRY_LINK_RESET) begin
          header_byte = 8'(frame_credits);
        end else begin
          header_byte = 8'(entry_tag[build_index]);
        end
        header_last = build_core
                   || (build_kind == ENTRY_CREDIT)
                   || (build_kind == ENTRY_LINK_RESET);
      end
      2'd2: begin
        header_byte = 8'(entry_field[build_index]);
      end
      default: begin
        header_byte = 8'(frame_credits);
        header_last = 1'b1;
      end
    endcase
  end

  assign header_end = header_last
                   || (header_index == 2'd1 && build_kind == ENTRY_READ_DATA && !build_core);

  // payload words: one being sent, one fetched ahead
  logic [63:0] send_word;
  logic [3:0]  send_left;
  logic [63:0] ahead_word;
  logic        ahead_valid;
  logic        ahead_spare;
  logic        fetch_busy;
  logic [8:0]  fetch_index;
  logic [11:0] payload_left;
  logic        fetch_issue;
  logic        fetch_spare;
  logic        word_move;

  assign payload_ready = (send_left != 4'd0);
  assign fetch_spare   = fetch_index[8];
  assign fetch_issue   = (build_state != BUILD_IDLE) && (build_kind == ENTRY_READ_DATA)
                      && !build_core && !ahead_valid && !fetch_busy
                      && (fetch_index < 9'(unsigned'(BANK_WORDS + SPARE_WORDS)));
  assign word_move     = ahead_valid && (send_left == 4'd0 || (send_left == 4'd1 && byte_write
                                                                && build_state == BUILD_PAYLOAD));

  always_comb begin
    byte_write = 1'b0;
    tx_data    = '0;
    if (fifo_space) begin
      if (build_state == BUILD_HEADER) begin
        byte_write   = 1'b1;
        tx_data.data = header_byte;
        tx_data.start = (header_index == 2'd0);
        tx_data.last  = header_last;
      end else if (build_state == BUILD_PAYLOAD && payload_ready) begin
        byte_write    = 1'b1;
        tx_data.data  = send_word[7:0];
        tx_data.last  = (payload_left == 12'd1);
      end
    end
  end

  assign tx_write   = byte_write;
  assign build_done = byte_write && tx_data.last;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      build_state      <= BUILD_IDLE;
      build_core       <= 1'b0;
      build_kind       <= ENTRY_COMPLETION;
      header_index     <= 2'd0;
      frame_credits    <= '0;
      core_frame_built <= 1'b0;
      send_left        <= 4'd0;
      ahead_valid      <= 1'b0;
      ahead_spare      <= 1'b0;
      fetch_busy       <= 1'b0;
      fetch_index      <= '0;
      payload_left     <= '0;
      hr_req           <= 1'b0;
      hr_slot          <= '0;
      hr_addr          <= '0;
      sr_req           <= 1'b0;
      sr_addr          <= '0;
    end else if (link_back_reset) begin
      build_state      <= BUILD_IDLE;
      build_core       <= 1'b0;
      header_index     <= 2'd0;
      core_frame_built <= 1'b0;
      send_left        <= 4'd0;
      ahead_valid      <= 1'b0;
      fetch_busy       <= 1'b0;
      hr_req           <= 1'b0;
      sr_req           <= 1'b0;
    end else begin
      hr_req <= 1'b0;

      // frame start
      if (build_start) begin
        build_state   <= BUILD_HEADER;
        build_core    <= !build_entry_start;
        build_kind    <= entry_kind[build_index];
        hr_slot       <= entry_field[build_index];
        header_index  <= 2'd0;
        fetch_index   <= '0;
        payload_left  <= 12'(FRAME_PAYLOAD);
      end

      // The credits are read back from the entry while the type byte waits.
      // They are fixed into it at the start, and the first byte that carries
      // them is the second.
      if (build_state == BUILD_HEADER && header_index == 2'd0) begin
        frame_credits <= entry_credits[build_index];
      end

      // header and payload bytes
      if (byte_write && build_state == BUILD_HEADER) begin
        header_index <= header_index + 2'd1;
        if (header_end) begin
          build_state <= header_last ? BUILD_IDLE : BUILD_PAYLOAD;
        end
      end
      if (byte_write && build_state == BUILD_PAYLOAD) begin
        payload_left <= payload_left - 12'd1;
        if (tx_data.last) begin
          build_state <= BUILD_IDLE;
        end
      end
      if (build_done && build_core) begin
        core_frame_built <= 1'b1;
      end
      if (core_frame_retire) begin
        core_frame_built <= 1'b0;
      end

      // word fetch
      if (fetch_issue && !fetch_spare) begin
        hr_req      <= 1'b1;
        hr_addr     <= fetch_index[7:0];
        fetch_busy  <= 1'b1;
        fetch_index <= fetch_index + 9'd1;
      end
      if (fetch_issue && fetch_spare) begin
        sr_req      <= 1'b1;
        sr_addr     <= {entry_field[build_index], fetch_index[3:0]};
        fetch_busy  <= 1'b1;
        fetch_index <= fetch_index + 9'd1;
      end
      if (sr_req && sr_grant) begin
        sr_req <= 1'b0;
      end
      if (hr_rvalid && fetch_busy && !ahead_spare_next(fetch_index)) begin
        ahead_valid <= 1'b1;
        ahead_spare <= 1'b0;
        fetch_busy  <= 1'b0;
      end
      if (sr_rvalid && fetch_busy && ahead_spare_next(fetch_index)) begin
        ahead_valid <= 1'b1;
        ahead_spare <= 1'b1;
        fetch_busy  <= 1'b0;
      end

      // byte shifter
      if (word_move) begin
        send_left   <= ahead_spare ? 4'd4 : 4'd8;
        ahead_valid <= 1'b0;
      end else if (byte_write && build_state == BUILD_PAYLOAD) begin
        send_left <= send_left - 4'd1;
      end
    end
  end

  // look-ahead word gate
  // A returned word is taken only while a fetch is out, so the gate opens
  // in every cycle that starts with fetch_busy set. The open flag is the
  // next value of fetch_busy, widened by the reset and the link reset.
  logic ahead_clk;
  logic ahead_load;
  logic ahead_open;

  assign ahead_load = fetch_busy && (ahead_spare_next(fetch_index) ? sr_rvalid : hr_rvalid);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_open <= 1'b1;
    end else begin
      ahead_open <= fetch_issue || (fetch_busy && !ahead_load);
    end
  end

  clk_gate u_gate_ahead (
    .clk     (core_clk),
    .enable  (ahead_open),
    .scan_en (scan_en),
    .gclk    (ahead_clk)
  );

  // payload data, not reset
  always_ff @(posedge ahead_clk) begin
    if (hr_rvalid && fetch_busy && !ahead_spare_next(fetch_index)) begin
      ahead_word <= hr_rdata;
    end
    if (sr_rvalid && fetch_busy && ahead_spare_next(fetch_index)) begin
      ahead_word <= {32'd0, sr_rdata};
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_move) begin
      send_word <= ahead_word;
    end else if (byte_write && build_state == BUILD_PAYLOAD) begin
      send_word <= {8'd0, send_word[63:8]};
    end
  end

  // The word in flight is a spare word once the fetch index has passed the
  // last bank word.
  function automatic logic ahead_spare_next(input logic [8:0] index);
    return index > 9'(unsigned'(BANK_WORDS));
  endfunction

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  logic       build_entry_done;
  logic       link_rise;
  logic       link_release;
  logic       link_start;
  logic [3:0] link_sources;
  logic [3:0] link_ahead_next;

  assign build_entry_done = build_done && !build_core && !link_back_reset;
  assign link_rise        = link_back_reset && link_reset && !link_reset_seen;
  assign link_release     = link_reset_seen && !link_reset;

  // Every release owes one link reset entry, also while entries of earlier
  // link resets are still in the queue. The owed entries wait for the
  // engine completions and read pages already offered at the latest
  // release, so that their frames go first. A source counts as ahead until
  // its valid drops, which also covers a completion that an engine reloads
  // behind the one taken. The queue holds LINK_ENTRY_MAX link reset entries;
  // an owed entry beyond them is appended once the oldest has been sent.
  // link_owed counts the releases whose entry is not yet appended. It holds
  // 65,535, which a host reaches only after more than 0.6 s of releases with
  // no frame sent (each release takes two SPI writes, 9.6 us or more), and a
  // release beyond that is not counted. Its empty and full flags are kept
  // as registers beside it, so that no 16-bit compare lies on the append
  // path.
  localparam int LINK_ENTRY_MAX = 2;

  assign link_sources    = {page_ready_valid_b, page_ready_valid_a, cpl_valid_b, cpl_valid_a};
  assign link_start      = link_release && link_frame_armed;
  assign link_ahead_next = (link_start ? 4'hf : link_ahead) & link_sources;
  assign link_entry_due  = !link_owed_none && !link_waiting;
  assign link_room       = (link_entries != 2'(LINK_ENTRY_MAX));
  assign link_count      = link_start && !link_owed_full;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index        <= '0;
      build_index       <= '0;
      write_index       <= '0;
      total_count       <= '0;
      built_count       <= '0;
      fixed_count       <= '0;
      reject_count      <= '0;
      pending_credits   <= '0;
      credit_entry_held <= 1'b0;
      link_entries      <= 2'd0;
      link_owed         <= 16'd0;
      link_owed_none    <= 1'b1;
      link_owed_full    <= 1'b0;
      link_reset_seen   <= 1'b0;
      link_frame_armed  <= 1'b0;
      link_waiting      <= 1'b0;
      link_ahead        <= 4'd0;
      reject_hold       <= 1'b0;
      credits_unsent    <= '0;
      errors            <= '0;
      error_append      <= 1'b0;
      timeout_count     <= 2'd0;
    end else begin
      if (append) begin
        write_index <= index_next(write_index);
      end
      if (entry_retire) begin
        read_index <= index_next(read_index);
      end

      total_count <= total_count + count_t'(append) - count_t'(entry_retire);

      // build pointer, set back to the retire pointer by a link reset
      if (link_back_reset) begin
        build_index <= entry_retire ? index_next(read_index) : read_index;
        built_count <= '0;
      end else begin
        if ((build_entry_done && !(entry_retire && built_count == '0))
            || (entry_retire && built_count == '0)) begin
          build_index <= index_next(build_index);
        end
        built_count <= built_count
                     + count_t'(build_entry_done)
                     - count_t'(entry_retire && built_count != '0);
      end
      fixed_count <= fixed_count
                   + count_t'(fix_credits)
                   - count_t'(entry_retire && fixed_count != '0);

      reject_count <= reject_count
                    + count_t'(append && append_kind == ENTRY_REJECT)
                    - count_t'(entry_retire && retire_kind == ENTRY_REJECT);
      reject_hold  <= (reject_count >= count_t'(CPL_REJECT_HOLD));

      pending_credits <= (fix_carrier ? credit_count_t'(0) : pending_credits)
                       + credit_count_t'(credit_return)
                       + credit_count_t'(decode_credit);
      credits_unsent  <= credits_unsent
                       + credit_count_t'(credit_return)
                       + credit_count_t'(decode_credit)
                       - credits_sent;

      if (credit_append) begin
        credit_entry_held <= 1'b1;
      end else if (entry_retire && retire_kind == ENTRY_CREDIT) begin
        credit_entry_held <= 1'b0;
      end

      // one link reset frame per link reset, queued after its release
      link_reset_seen <= link_back_reset && link_reset;
      if (link_rise && !link_before_core) begin
        link_frame_armed <= 1'b1;
      end else if (link_release) begin
        link_frame_armed <= 1'b0;
      end
      link_ahead   <= link_ahead_next;
      link_waiting <= (link_waiting || link_start) && (link_ahead_next != 4'd0);
      link_owed    <= link_owed + 16'(link_count) - 16'(link_append);
      link_owed_none <= link_owed_none ? !link_count
                                       : (link_owed == 16'd1) && link_append && !link_count;
      link_owed_full <= link_owed_full ? !link_append
                                       : (link_owed == 16'hFFFE) && link_count && !link_append;
      link_entries <= link_entries + 2'(link_append)
                    - 2'(entry_retire && retire_kind == ENTRY_LINK_RESET);

      // Error counts land one cycle after the event, off the append path.
      error_append  <= append && (append_kind == ENTRY_COMPLETION || append_kind == ENTRY_REJECT)
                       && append_field != 4'(CPL_OK);
      timeout_count <= 2'(timeout_a) + 2'(timeout_b);
      if (error_append) begin
        errors[15:0] <= errors[15:0] + 16'd1;
      end
      errors[31:16] <= errors[31:16] + 16'(timeout_count);
    end
  end

  // A link reset frame that is owed but not yet queued keeps the queue busy.
  assign empty = (total_count == '0) && !core_frame_due && (page_stage == 2'd0)
              && !link_frame_armed && !link_waiting && link_owed_none;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  page_tag_found: assert property (@(posedge core_clk) disable iff (!rst_n)
    !page_taken || match_hit);

  queue_never_full: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(queue_full && decode_valid));

  link_owed_bound: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(link_start && link_owed_full));

  link_owed_flags: assert property (@(posedge core_clk) disable iff (!rst_n)
    (link_owed_none == (link_owed == 16'd0)) && (link_owed_full == (link_owed == 16'hFFFF)));

  link_entries_bound: assert property (@(posedge core_clk) disable iff (!rst_n)
    link_entries <= 2'(LINK_ENTRY_MAX));

  retire_of_built_frame: assert property (@(posedge core_clk) disable iff (!rst_n)
    !retire_event || core_frame_retire || total_count != '0);

endmodule
