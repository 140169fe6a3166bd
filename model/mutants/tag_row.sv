// ----------------------------------------------------------------------------
// tag_row.sv : tag table against its row 28 clock mutant
// ----------------------------------------------------------------------------

module tag_row (
  input logic       core_clk,
  input logic       rst_n,
  input logic       alloc,
  input logic [4:0] alloc_tag,
  input logic       free,
  input logic [4:0] free_tag,
  input logic       bind_a,
  input logic [4:0] bind_a_tag,
  input logic [3:0] bind_a_slot,
  input logic       bind_b,
  input logic [4:0] bind_b_tag,
  input logic [3:0] bind_b_slot,
  input logic [3:0] match_slot
);

  (* gclk *) logic formal_clk;

  logic [31:0] ref_busy;
  logic [4:0]  ref_tag;
  logic        ref_hit;
  logic        ref_multiple;
  logic [31:0] mut_busy;
  logic [4:0]  mut_tag;
  logic        mut_hit;
  logic        mut_multiple;

  tag_table u_ref (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .alloc          (alloc),
    .alloc_tag      (alloc_tag),
    .free           (free),
    .free_tag       (free_tag),
    .bind_a         (bind_a),
    .bind_a_tag     (bind_a_tag),
    .bind_a_slot    (bind_a_slot),
    .bind_b         (bind_b),
    .bind_b_tag     (bind_b_tag),
    .bind_b_slot    (bind_b_slot),
    .busy           (ref_busy),
    .match_slot     (match_slot),
    .match_tag      (ref_tag),
    .match_hit      (ref_hit),
    .match_multiple (ref_multiple)
  );

  tag_table_mutant u_mut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .alloc          (alloc),
    .alloc_tag      (alloc_tag),
    .free           (free),
    .free_tag       (free_tag),
    .bind_a         (bind_a),
    .bind_a_tag     (bind_a_tag),
    .bind_a_slot    (bind_a_slot),
    .bind_b         (bind_b),
    .bind_b_tag     (bind_b_tag),
    .bind_b_slot    (bind_b_slot),
    .busy           (mut_busy),
    .match_slot     (match_slot),
    .match_tag      (mut_tag),
    .match_hit      (mut_hit),
    .match_multiple (mut_multiple)
  );

  // ---- rows bound to a read slot ----
  // A page read binds its row once, and the row is freed when its frame has
  // been sent, so a row is never bound again while its slot-valid bit is set.
  logic [31:0] bound;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound <= '0;
    end else begin
      for (int row = 0; row < 32; row++) begin
        if ((bind_a && bind_a_tag == 5'(row)) || (bind_b && bind_b_tag == 5'(row))) begin
          bound[row] <= 1'b1;
        end else if (free && free_tag == 5'(row)) begin
          bound[row] <= 1'b0;
        end
      end
    end
  end

  // ---- clock and input timing ----
  logic started;

  initial begin
    started = 1'b0;
  end

  always @(posedge formal_clk) begin
    started <= 1'b1;
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (core_clk != $past(core_clk));
      if (!$rose(core_clk)) begin
        assume ($stable({rst_n, alloc, alloc_tag, free, free_tag, bind_a, bind_a_tag, bind_a_slot,
                         bind_b, bind_b_tag, bind_b_slot, match_slot}));
      end
    end
    if (bind_a) begin
      assume (!bound[bind_a_tag]);
    end
    if (bind_b) begin
      assume (!bound[bind_b_tag]);
      assume (!(bind_a && bind_a_tag == bind_b_tag));
    end
    assert ({ref_busy, ref_tag, ref_hit, ref_multiple} == {mut_busy, mut_tag, mut_hit, mut_multiple});
  end

endmodule
