// ----------------------------------------------------------------------------
// spare_port.sv : shared spare RAM port with round-robin grant
// ----------------------------------------------------------------------------

module spare_port (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hw_req,
  input  logic [7:0]  hw_addr,
  input  logic [31:0] hw_wdata,
  output logic        hw_grant,

  input  logic        hr_req,
  input  logic [7:0]  hr_addr,
  output logic        hr_grant,
  output logic        hr_rvalid,

  input  logic        ca_req,
  input  logic        ca_write,
  input  logic [7:0]  ca_addr,
  input  logic [31:0] ca_wdata,
  output logic        ca_grant,
  output logic        ca_rvalid,

  input  logic        cb_req,
  input  logic        cb_write,
  input  logic [7:0]  cb_addr,
  input  logic [31:0] cb_wdata,
  output logic        cb_grant,
  output logic        cb_rvalid,

  output logic [31:0] rdata,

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
  logic func_open_q;
  logic bist_allowed;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select_q <= 1'b0;
      bist_pin_q    <= 1'b0;
      func_open_q   <= 1'b1;
    end else begin
      bist_select_q <= bist_en;
      bist_pin_q    <= bist_select_q;
      func_open_q   <= !bist_en && !bist_select_q;
    end
  end

  assign func_allowed = !bist_en && !bist_select_q && !bist_pin_q;
  assign bist_allowed = bist_en && bist_select_q && bist_pin_q;

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  // Requester order: host write, host read, channel A, channel B.
  localparam int REQUESTERS = 4;

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] grant;
  logic [1:0]            last_q;
  logic [1:0]            winner;
  logic                  granted;

  // The mask leaves out the live bist_en, which comes from u_mbist across
  // the die and would lie on the grant path. BIST starts only with every
  // requester idle, which the check at the end of this module asserts
  // against the full func_allowed.
  assign request = {cb_req, ca_req, hr_req, hw_req} & {REQUESTERS{func_open_q}};

  always_comb begin
    winner  = last_q;
    granted = 1'b0;
    for (int step = 1; step <= REQUESTERS; step++) begin
      if (!granted && request[last_q + 2'(unsigned'(step))]) begin
        winner  = last_q + 2'(unsigned'(step));
        granted = 1'b1;
      end
    end
  end

  assign grant    = granted ? REQUESTERS'(1) << winner : '0;
  assign hw_grant = grant[0];
  assign hr_grant = grant[1];
  assign ca_grant = grant[2];
  assign cb_grant = grant[3];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 2'd3;
    end else if (granted) begin
      last_q <= winner;
    end
  end

  // --------------------------------------------------------------------------
  // Request select
  // --------------------------------------------------------------------------

  logic        write_selected;
  logic [7:0]  addr_selected;
  logic [31:0] wdata_selected;

  assign write_selected = grant[0] || (grant[2] && ca_write) || (grant[3] && cb_write);

  assign addr_selected = ({8{grant[0]}} & hw_addr)
                       | ({8{grant[1]}} & hr_addr)
                       | ({8{grant[2]}} & ca_addr)
                       | ({8{grant[3]}} & cb_addr);

  assign wdata_selected = ({32{grant[0]}} & hw_wdata)
                        | ({32{grant[2]}} & ca_wdata)
                        | ({32{grant[3]}} & cb_wdata);

  // --------------------------------------------------------------------------
  // Control and address
  // --------------------------------------------------------------------------

  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic [1:0] reader_q;
  logic [1:0] reader_pending_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       func_read_q;
  logic       bist_read_q;
  logic [2:0] rvalid_q;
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
      rvalid_q    <= 3'b000;
      compare_q   <= 1'b0;
    end else begin
      men_q       <= granted;
      wen_q       <= granted && write_selected;
      ren_q       <= granted && !write_selected;
      bist_men_q  <= bist_men && bist_allowed;
      bist_wen_q  <= bist_men && bist_allowed && bist_wen;
      bist_ren_q  <= bist_men && bist_allowed && bist_ren && !bist_wen;
      func_read_q <= ren_q;
      bist_read_q <= bist_ren_q;
      rvalid_q[0] <= func_read_q && reader_pending_q == 2'd1;
      rvalid_q[1] <= func_read_q && reader_pending_q == 2'd2;
      rvalid_q[2] <= func_read_q && reader_pending_q == 2'd3;
      compare_q   <= bist_read_q;
    end
  end

  always_ff @(posedge core_clk) begin
    addr_q           <= addr_selected;
    reader_q         <= winner;
    reader_pending_q <= reader_q;
    bist_addr_q      <= bist_addr;
  end

  // --------------------------------------------------------------------------
  // Word registers
  // --------------------------------------------------------------------------

  logic        write_clk;
  logic        read_clk;
  logic [31:0] macro_dout;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic [1:0]  pattern_q;
  logic [1:0]  expect_q;
  logic [1:0]  expect_hold_q;
  logic [31:0] expect_word;
  logic        mismatch_q;

  clk_gate u_gate_write (
    .clk     (core_clk),
    .enable  (granted && write_selected),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clk_gate u_gate_read (
    .clk     (core_clk),
    .enable  (func_read_q || bist_read_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata_q <= wdata_selected;
  end

  always_ff @(posedge core_clk) begin
    pattern_q <= bist_pattern;
    expect_q  <= pattern_q;
  end

  always_ff @(posedge read_clk) begin
    rdata_q       <= macro_dout;
    expect_hold_q <= expect_q;
  end

  assign expect_word = {16{expect_hold_q[1], expect_hold_q[0]}};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
    end else begin
      mismatch_q <= compare_q && (rdata_q != expect_word);
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  sram_256x32 u_sram (
    .clk       (core_clk),
    .men       (men_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (wdata_q),
    .dout      (macro_dout),
    .bist_clk  (core_clk),
    .bist_en   (bist_pin_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  ({16{pattern_q}})
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign hr_rvalid     = rvalid_q[0];
  assign ca_rvalid     = rvalid_q[1];
  assign cb_rvalid     = rvalid_q[2];
  assign rdata         = rdata_q;
  assign bist_mismatch = mismatch_q;

  // A request held through BIST entry would wait for the whole run.
  request_outside_bist: assert property (@(posedge core_clk)
    !(hw_req || hr_req || ca_req || cb_req) || func_allowed);

endmodule
