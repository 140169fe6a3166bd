// ----------------------------------------------------------------------------
// slot_pool.sv : page slot owners and program credits
// ----------------------------------------------------------------------------

module slot_pool
  import nb_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  output logic                        program_available,
  output slot_t                       program_next,
  input  logic                        program_take,

  input  logic                        host_write_done,
  input  logic                        host_write_abort,
  input  slot_t                       host_write_slot,

  input  logic                        read_take_a,
  input  slot_t                       read_take_a_slot,
  input  logic                        read_take_b,
  input  slot_t                       read_take_b_slot,

  input  logic                        program_claim_a,
  input  slot_t                       program_claim_a_slot,
  input  logic                        program_claim_b,
  input  slot_t                       program_claim_b_slot,

  input  logic                        program_release_a,
  input  slot_t                       program_release_a_slot,
  input  logic                        program_release_b,
  input  slot_t                       program_release_b_slot,

  input  logic                        page_ready_take_a,
  input  slot_t                       page_ready_take_a_slot,
  input  logic                        page_ready_take_b,
  input  slot_t                       page_ready_take_b_slot,

  input  logic                        read_release,
  input  slot_t                       read_release_slot,

  output slot_state_e [NUM_SLOTS-1:0] slot_state,
  output logic [NUM_SLOTS-1:0]        own_host_write,
  output logic [NUM_SLOTS-1:0]        own_host_read,
  output logic [NUM_SLOTS-1:0]        own_chan_a,
  output logic [NUM_SLOTS-1:0]        own_chan_b,
  output logic [3:0]                  read_free,
  output logic [1:0]                  credit_return,
  output logic                        any_held
);

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  slot_state_e [NUM_SLOTS-1:0] state_next;

  // Read slot events touch only slots 0 to 3 and program slot events only
  // slots 4 to 9, which keeps each slot's next state small. Within a slot,
  // a later event in the list wins.
  always_comb begin
    state_next = slot_state;

    for (int s = 0; s < int'(SLOT_PROG_FIRST); s++) begin
      if (read_take_a && read_take_a_slot == slot_t'(s)) begin
        state_next[s] = SLOT_CHAN_A;
      end
      if (read_take_b && read_take_b_slot == slot_t'(s)) begin
        state_next[s] = SLOT_CHAN_B;
      end
      if (page_ready_take_a && page_ready_take_a_slot == slot_t'(s)) begin
        state_next[s] = SLOT_HOST_READ;
      end
      if (page_ready_take_b && page_ready_take_b_slot == slot_t'(s)) begin
        state_next[s] = SLOT_HOST_READ;
      end
      if (read_release && read_release_slot == slot_t'(s)) begin
        state_next[s] = SLOT_FREE;
      end
    end

    for (int s = int'(SLOT_PROG_FIRST); s <= int'(SLOT_PROG_LAST); s++) begin
      // Take the slot that u_decode latched at its decision. program_next
      // may already name a lower slot freed in the decision cycle.
      if (program_take && host_write_slot == slot_t'(s)) begin
        state_next[s] = SLOT_HOST_WRITE;
      end
      if (host_write_done && host_write_slot == slot_t'(s)) begin
        state_next[s] = SLOT_PROG_FULL;
      end
      if (host_write_abort && host_write_slot == slot_t'(s)) begin
        state_next[s] = SLOT_FREE;
      end
      if (program_claim_a && program_claim_a_slot == slot_t'(s)) begin
        state_next[s] = SLOT_CHAN_A;
      end
      if (program_claim_b && program_claim_b_slot == slot_t'(s)) begin
        state_next[s] = SLOT_CHAN_B;
      end
      if (program_release_a && program_release_a_slot == slot_t'(s)) begin
        state_next[s] = SLOT_FREE;
      end
      if (program_release_b && program_release_b_slot == slot_t'(s)) begin
        state_next[s] = SLOT_FREE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lowest free program slot
  // --------------------------------------------------------------------------

  logic  next_available;
  slot_t next_slot;

  always_comb begin
    next_available = 1'b0;
    next_slot      = SLOT_PROG_FIRST;
    for (int s = int'(SLOT_PROG_LAST); s >= int'(SLOT_PROG_FIRST); s--) begin
      if (state_next[s] == SLOT_FREE) begin
        next_available = 1'b1;
        next_slot      = slot_t'(s);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [3:0] read_free_next;
  logic       held_next;

  // any_held follows slot_state a cycle late. It only gates BIST entry,
  // and every event that takes a slot keeps u_decode or an engine busy in
  // that cycle.
  always_comb begin
    held_next = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      held_next = held_next || (slot_state[s] != SLOT_FREE);
    end
    for (int s = 0; s < 4; s++) begin
      read_free_next[s] = (state_next[s] == SLOT_FREE);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state        <= {NUM_SLOTS{SLOT_FREE}};
      own_host_write    <= '0;
      own_host_read     <= '0;
      own_chan_a        <= '0;
      own_chan_b        <= '0;
      program_available <= 1'b1;
      program_next      <= SLOT_PROG_FIRST;
      read_free         <= 4'hF;
      any_held          <= 1'b0;
      credit_return     <= 2'd0;
    end else begin
      slot_state        <= state_next;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        own_host_write[s] <= (state_next[s] == SLOT_HOST_WRITE);
        own_host_read[s]  <= (state_next[s] == SLOT_HOST_READ);
        own_chan_a[s]     <= (state_next[s] == SLOT_CHAN_A);
        own_chan_b[s]     <= (state_next[s] == SLOT_CHAN_B);
      end
      program_available <= next_available;
      program_next      <= next_slot;
      read_free         <= read_free_next;
      any_held          <= held_next;
      credit_return     <= 2'(host_write_abort) + 2'(program_release_a) + 2'(program_release_b);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  program_take_free: assert property (@(posedge core_clk) disable iff (!rst_n)
    !program_take || slot_state[host_write_slot] == SLOT_FREE);

  read_take_free: assert property (@(posedge core_clk) disable iff (!rst_n)
    (!read_take_a || slot_state[read_take_a_slot] == SLOT_FREE)
    && (!read_take_b || slot_state[read_take_b_slot] == SLOT_FREE));

  claim_full: assert property (@(posedge core_clk) disable iff (!rst_n)
    (!program_claim_a || slot_state[program_claim_a_slot] == SLOT_PROG_FULL)
    && (!program_claim_b || slot_state[program_claim_b_slot] == SLOT_PROG_FULL));

  events_in_their_slots: assert property (@(posedge core_clk) disable iff (!rst_n)
    (!(program_take || host_write_done || host_write_abort) || host_write_slot >= SLOT_PROG_FIRST)
    && (!program_claim_a || program_claim_a_slot >= SLOT_PROG_FIRST)
    && (!program_claim_b || program_claim_b_slot >= SLOT_PROG_FIRST)
    && (!program_release_a || program_release_a_slot >= SLOT_PROG_FIRST)
    && (!program_release_b || program_release_b_slot >= SLOT_PROG_FIRST)
    && (!read_take_a || read_take_a_slot < SLOT_PROG_FIRST)
    && (!read_take_b || read_take_b_slot < SLOT_PROG_FIRST)
    && (!page_ready_take_a || page_ready_take_a_slot < SLOT_PROG_FIRST)
    && (!page_ready_take_b || page_ready_take_b_slot < SLOT_PROG_FIRST)
    && (!read_release || read_release_slot < SLOT_PROG_FIRST));

  release_read: assert property (@(posedge core_clk) disable iff (!rst_n)
    !read_release || slot_state[read_release_slot] == SLOT_HOST_READ);

endmodule
