// ----------------------------------------------------------------------------
// bank_capture.sv : bank port read data taken only after a macro read
// ----------------------------------------------------------------------------

// The mutant changes A_DOUT only after a BIST write or an idle BIST cycle.
// The proof shows that the read data registers load A_DOUT only in the
// cycle after an edge at which the macro, as the original drives it, made
// a read, which the mutant makes in the same way.
module bank_capture (
  input logic        core_clk,
  input logic        rst_n,
  input logic        en,
  input logic        write,
  input logic [7:0]  addr,
  input logic [63:0] wdata,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [7:0]  bist_addr,
  input logic [1:0]  bist_pattern
);

  (* gclk *) logic formal_clk;

  logic read_load;
  logic men_q;
  logic wen_q;
  logic ren_q;
  logic bist_pin_q;
  logic bist_men_q;
  logic bist_wen_q;
  logic bist_ren_q;

  bank_port u_port (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .en            (en),
    .write         (write),
    .addr          (addr),
    .wdata         (wdata),
    .rvalid        (),
    .rdata         (),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_mismatch (),
    .read_load     (read_load),
    .men_q         (men_q),
    .wen_q         (wen_q),
    .ren_q         (ren_q),
    .bist_pin_q    (bist_pin_q),
    .bist_men_q    (bist_men_q),
    .bist_wen_q    (bist_wen_q),
    .bist_ren_q    (bist_ren_q)
  );

  // ---- macro access at each edge, as the kit model decodes its pins ----
  logic macro_read;
  logic last_read;

  assign macro_read = bist_pin_q ? (bist_men_q && !bist_wen_q && bist_ren_q) : (men_q && !wen_q && ren_q);

  always_ff @(posedge core_clk) begin
    last_read <= macro_read;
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
        assume ($stable({rst_n, en, write, addr, wdata, bist_en, bist_men, bist_wen, bist_ren,
                         bist_addr, bist_pattern}));
      end
      if (rst_n && $past(rst_n) && read_load) begin
        assert (last_read);
      end
    end
  end

endmodule
