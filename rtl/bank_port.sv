// ----------------------------------------------------------------------------
// bank_port.sv : port registers of one 256x64 page bank
// ----------------------------------------------------------------------------

module bank_port (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic        rvalid,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic        bist_mismatch
);

  // --------------------------------------------------------------------------
  // Port selection
  // --------------------------------------------------------------------------

  // A_BIST_EN reaches the pins two registers after bist_en, and neither port
  // may access the macro in the cycle before or after it changes there.
  logic bist_select_q;
  logic bist_pin_q;
  logic func_allowed;
  logic bist_allowed;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select_q <= 1'b0;
      bist_pin_q    <= 1'b0;
    end else begin
      bist_select_q <= bist_en;
      bist_pin_q    <= bist_select_q;
    end
  end

  assign func_allowed = !bist_en && !bist_select_q && !bist_pin_q;
  assign bist_allowed = bist_en && bist_select_q && bist_pin_q;

  // --------------------------------------------------------------------------
  // Control and address, low group
  // --------------------------------------------------------------------------

  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       func_read_q;
  logic       bist_read_q;
  logic       rvalid_q;
  logic       compare_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q       <= 1'b0;
      wen_q       <= 1'b0;
      ren_q       <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      func_read_q <= 1'b0;
      bist_read_q <= 1'b0;
      rvalid_q    <= 1'b0;
      compare_q   <= 1'b0;
    end else begin
      men_q       <= en && func_allowed;
      wen_q       <= en && func_allowed && write;
      ren_q       <= en && func_allowed && !write;
      bist_men_q  <= bist_men && bist_allowed;
      bist_wen_q  <= bist_men && bist_allowed && bist_wen;
      bist_ren_q  <= bist_men && bist_allowed && bist_ren && !bist_wen;
      func_read_q <= ren_q;
      bist_read_q <= bist_ren_q;
      rvalid_q    <= func_read_q;
      compare_q   <= bist_read_q;
    end
  end

  always_ff @(posedge core_clk) begin
    addr_q      <= addr;
    bist_addr_q <= bist_addr;
  end

  // --------------------------------------------------------------------------
  // Word clock gates
  // --------------------------------------------------------------------------

  logic write_load;
  logic read_load;
  logic write_clk_low;
  logic write_clk_high;
  logic read_clk_low;
  logic read_clk_high;

  assign write_load = en && write;
  assign read_load  = func_read_q || bist_read_q;

  clk_gate u_gate_write_low (
    .clk     (core_clk),
    .enable  (write_load),
    .scan_en (scan_en),
    .gclk    (write_clk_low)
  );

  clk_gate u_gate_read_low (
    .clk     (core_clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk_low)
  );

  clk_gate u_gate_write_high (
    .clk     (core_clk),
    .enable  (write_load),
    .scan_en (scan_en),
    .gclk    (write_clk_high)
  );

  clk_gate u_gate_read_high (
    .clk     (core_clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk_high)
  );

  // --------------------------------------------------------------------------
  // Low group, bits 31:0
  // --------------------------------------------------------------------------

  logic [31:0] macro_dout_low;
  logic [31:0] wdata_low_q;
  logic [31:0] rdata_low_q;
  logic [1:0]  pattern_low_q;
  logic [1:0]  expect_low_q;
  logic [1:0]  expect_hold_low_q;
  logic [31:0] expect_word_low;
  logic        mismatch_low_q;

  always_ff @(posedge write_clk_low) begin
    wdata_low_q <= wdata[31:0];
  end

  always_ff @(posedge core_clk) begin
    pattern_low_q <= bist_pattern;
    expect_low_q  <= pattern_low_q;
  end

  always_ff @(posedge read_clk_low) begin
    rdata_low_q       <= macro_dout_low;
    expect_hold_low_q <= expect_low_q;
  end

  assign expect_word_low = {16{expect_hold_low_q[1], expect_hold_low_q[0]}};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_low_q <= 1'b0;
    end else begin
      mismatch_low_q <= compare_q && (rdata_low_q != expect_word_low);
    end
  end

  // --------------------------------------------------------------------------
  // High group, bits 63:32
  // --------------------------------------------------------------------------

  logic [31:0] macro_dout_high;
  logic [31:0] wdata_high_q;
  logic [31:0] rdata_high_q;
  logic [1:0]  pattern_high_q;
  logic [1:0]  expect_high_q;
  logic [1:0]  expect_hold_high_q;
  logic [31:0] expect_word_high;
  logic        mismatch_high_q;

  always_ff @(posedge write_clk_high) begin
    wdata_high_q <= wdata[63:32];
  end

  always_ff @(posedge core_clk) begin
    pattern_high_q <= bist_pattern;
    expect_high_q  <= pattern_high_q;
  end

  always_ff @(posedge read_clk_high) begin
    rdata_high_q       <= macro_dout_high;
    expect_hold_high_q <= expect_high_q;
  end

  assign expect_word_high = {16{expect_hold_high_q[1], expect_hold_high_q[0]}};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_high_q <= 1'b0;
    end else begin
      mismatch_high_q <= compare_q && (rdata_high_q != expect_word_high);
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  sram_256x64 u_sram (
    .clk       (core_clk),
    .men       (men_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       ({wdata_high_q, wdata_low_q}),
    .dout      ({macro_dout_high, macro_dout_low}),
    .bist_clk  (core_clk),
    .bist_en   (bist_pin_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  ({{16{pattern_high_q}}, {16{pattern_low_q}}})
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign rvalid        = rvalid_q;
  assign rdata         = {rdata_high_q, rdata_low_q};
  assign bist_mismatch = mismatch_low_q || mismatch_high_q;

  // A functional access during BIST is lost, so none may come.
  access_outside_bist: assert property (@(posedge core_clk) !en || func_allowed);

endmodule
