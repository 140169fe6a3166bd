// ----------------------------------------------------------------------------
// die_queue.sv : command queue of one die
// ----------------------------------------------------------------------------

module die_queue
  import nb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic    core_clk,
  input  logic    rst_n,
  input  logic    scan_en,

  input  logic    push,
  input  nb_cmd_t push_cmd,
  output logic    full,
  output logic [2:0] count,

  output logic    head_valid,
  output nb_cmd_t head,
  input  logic    pop
);

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  localparam logic [2:0] FULL_COUNT = 3'(unsigned'(QUEUE_DEPTH));

  logic [2:0] count_next;
  logic [2:0] push_index;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // A pop shifts every entry down, so a push in the same cycle lands one
  // place lower than it would alone.
  assign push_index = pop ? count - 3'd1 : count;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 3'd0;
      full       <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      count      <= count_next;
      full       <= (count_next == FULL_COUNT);
      head_valid <= (count_next != 3'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    localparam int unsigned ENTRY = i;

    logic    load_push;
    logic    load_shift;
    logic    entry_clk;
    nb_cmd_t entry_next;
    nb_cmd_t value;

    assign load_push  = push && (push_index == 3'(ENTRY));
    assign load_shift = pop && (3'(ENTRY + 1) < count);

    if (i == QUEUE_DEPTH - 1) begin : g_last
      assign entry_next = push_cmd;
    end else begin : g_inner
      assign entry_next = load_push ? push_cmd : g_entry[i + 1].value;
    end

    clk_gate u_gate (
      .clk     (core_clk),
      .enable  (load_push || load_shift),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_next;
    end
  end

  assign head = g_entry[0].value;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge core_clk) disable iff (!rst_n) !(push && full))
    else $error("die_queue: push while full");
  assert property (@(posedge core_clk) disable iff (!rst_n) !(pop && !head_valid))
    else $error("die_queue: pop while empty");

endmodule
