// ----------------------------------------------------------------------------
// async_fifo.sv : dual-clock FIFO with Gray pointers
// ----------------------------------------------------------------------------

module async_fifo #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 32
) (
  input  logic                         scan_en,

  input  logic                         wr_clk,
  input  logic                         wr_rst_n,
  input  logic                         wr_en,
  input  logic [WIDTH-1:0]             wr_data,
  output logic [$clog2(DEPTH):0]       wr_free,

  input  logic                         rd_clk,
  input  logic                         rd_rst_n,
  input  logic                         rd_en,
  output logic [WIDTH-1:0]             rd_data,
  output logic                         rd_empty,
  output logic [$clog2(DEPTH):0]       rd_used
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  typedef logic [PTR_BITS-1:0] pointer_t;

  function automatic pointer_t gray_to_bin(input pointer_t gray);
    pointer_t bin;
    bin[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // --------------------------------------------------------------------------
  // Write half
  // --------------------------------------------------------------------------

  pointer_t wr_bin;
  pointer_t wr_gray;
  pointer_t wr_bin_next;
  pointer_t wr_rd_gray;
  pointer_t wr_rd_bin;
  pointer_t wr_used;
  logic     wr_take;

  assign wr_rd_bin   = gray_to_bin(wr_rd_gray);
  assign wr_used     = wr_bin - wr_rd_bin;
  assign wr_free     = pointer_t'(DEPTH) - wr_used;
  assign wr_take     = wr_en && (wr_used != pointer_t'(DEPTH));
  assign wr_bin_next = wr_bin + pointer_t'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Entries are written in the write clock and read through the output mux
  // in the read clock. An entry is read only after its write pointer update
  // has passed the synchronizer.
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clk_gate u_gate (
      .clk     (wr_clk),
      .enable  (wr_take && (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(unsigned'(i)))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  // --------------------------------------------------------------------------
  // Pointer crossings
  // --------------------------------------------------------------------------

  pointer_t rd_gray;
  pointer_t rd_wr_gray;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync
    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (rd_wr_gray[i])
    );

    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (wr_rd_gray[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read half
  // --------------------------------------------------------------------------

  pointer_t rd_bin;
  pointer_t rd_bin_next;
  pointer_t rd_wr_bin;

  assign rd_wr_bin   = gray_to_bin(rd_wr_gray);
  assign rd_used     = rd_wr_bin - rd_bin;
  assign rd_empty    = (rd_gray == rd_wr_gray);
  assign rd_data     = entry[rd_bin[ADDR_BITS-1:0]];
  assign rd_bin_next = rd_bin + pointer_t'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
