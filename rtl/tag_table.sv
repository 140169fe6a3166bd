// ----------------------------------------------------------------------------
// tag_table.sv : 32 tag rows and the one-cycle slot match
// ----------------------------------------------------------------------------

module tag_table
  import nb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 alloc,
  input  tag_t                 alloc_tag,
  input  logic                 free,
  input  tag_t                 free_tag,

  input  logic                 bind_a,
  input  tag_t                 bind_a_tag,
  input  slot_t                bind_a_slot,
  input  logic                 bind_b,
  input  tag_t                 bind_b_tag,
  input  slot_t                bind_b_slot,

  output logic [NUM_TAGS-1:0]  busy,

  input  slot_t                match_slot,
  output tag_t                 match_tag,
  output logic                 match_hit,
  output logic                 match_multiple
);

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  logic [NUM_TAGS-1:0] slot_valid;
  logic [NUM_TAGS-1:0] row_hit;
  logic                flags_clk;

  // The busy and slot-valid flags change only on a tag event.
  clk_gate u_gate_flags (
    .clk     (core_clk),
    .enable  (alloc || free || bind_a || bind_b),
    .scan_en (scan_en),
    .gclk    (flags_clk)
  );

  for (genvar row = 0; row < NUM_TAGS; row++) begin : g_row
    logic  alloc_here;
    logic  free_here;
    logic  bind_a_here;
    logic  bind_b_here;
    logic  row_clk;
    slot_t slot;

    assign alloc_here  = alloc && (alloc_tag == tag_t'(row));
    assign free_here   = free && (free_tag == tag_t'(row));
    assign bind_a_here = bind_a && (bind_a_tag == tag_t'(row));
    assign bind_b_here = bind_b && (bind_b_tag == tag_t'(row));

    always_ff @(posedge flags_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[row]       <= 1'b0;
        slot_valid[row] <= 1'b0;
      end else begin
        if (alloc_here) begin
          busy[row] <= 1'b1;
        end else if (free_here) begin
          busy[row] <= 1'b0;
        end
        if (bind_a_here || bind_b_here) begin
          slot_valid[row] <= 1'b1;
        end else if (free_here) begin
          slot_valid[row] <= 1'b0;
        end
      end
    end

    clk_gate u_gate (
      .clk     (core_clk),
      .enable  (bind_a_here || bind_b_here),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      slot <= bind_a_here ? bind_a_slot : bind_b_slot;
    end

    assign row_hit[row] = slot_valid[row] && (slot == match_slot);
  end

  // --------------------------------------------------------------------------
  // Match
  // --------------------------------------------------------------------------

  // Flat compare and one-hot OR, so that the match fits one core cycle.
  tag_t hit_tag;
  logic hit_any;
  logic hit_several;

  always_comb begin
    hit_tag = '0;
    for (int row = 0; row < NUM_TAGS; row++) begin
      hit_tag = hit_tag | (row_hit[row] ? tag_t'(row) : tag_t'(0));
    end
  end

  assign hit_any = |row_hit;

  // two or more rows hit when some bit of the row number is both set and
  // clear among them
  always_comb begin
    hit_several = 1'b0;
    for (int bit_index = 0; bit_index < $bits(tag_t); bit_index++) begin
      logic with_one;
      logic with_zero;
      with_one  = 1'b0;
      with_zero = 1'b0;
      for (int row = 0; row < NUM_TAGS; row++) begin
        if (((row >> bit_index) & 1) == 1) begin
          with_one = with_one | row_hit[row];
        end else begin
          with_zero = with_zero | row_hit[row];
        end
      end
      hit_several = hit_several | (with_one & with_zero);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_tag      <= '0;
      match_hit      <= 1'b0;
      match_multiple <= 1'b0;
    end else begin
      match_tag      <= hit_tag;
      match_hit      <= hit_any;
      match_multiple <= hit_several;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  at_most_one_match: assert property (@(posedge core_clk) disable iff (!rst_n)
    (row_hit & (row_hit - 1)) == 0)
    else $error("tag_table: slot %0d matches rows %b", match_slot, row_hit);

  bind_to_busy_tag: assert property (@(posedge core_clk) disable iff (!rst_n)
    (bind_a -> busy[bind_a_tag]) && (bind_b -> busy[bind_b_tag]));

endmodule
