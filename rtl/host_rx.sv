// ----------------------------------------------------------------------------
// host_rx.sv : host receive link, framing and flow control
// ----------------------------------------------------------------------------

module host_rx
  import nb_pkg::*;
#(
  parameter int FIFO_DEPTH = RX_FIFO_DEPTH
) (
  input  logic                          hrx_clk,
  input  logic                          rst_n,

  input  logic [7:0]                    hrx_data,
  input  logic                          hrx_valid,
  output logic                          hrx_ready,

  input  logic                          link_hold,
  input  logic                          core_fifo_released,
  output logic                          link_live,

  input  logic [$clog2(FIFO_DEPTH):0]   fifo_free,
  output logic                          fifo_write,
  output link_byte_t                    fifo_data
);

  // --------------------------------------------------------------------------
  // Core levels
  // --------------------------------------------------------------------------

  logic hold_sync;
  logic released_sync;

  sync_2ff u_sync_hold (
    .clk   (hrx_clk),
    .rst_n (rst_n),
    .d     (link_hold),
    .q     (hold_sync)
  );

  sync_2ff u_sync_released (
    .clk   (hrx_clk),
    .rst_n (rst_n),
    .d     (core_fifo_released),
    .q     (released_sync)
  );

  // --------------------------------------------------------------------------
  // Input pad registers
  // --------------------------------------------------------------------------

  logic [7:0] pad_data;
  logic       pad_valid;

  always_ff @(posedge hrx_clk) begin
    pad_data <= hrx_data;
  end

  // pad_valid resets high, so that framing waits for a low sample taken
  // after the release and not for the reset value.
  always_ff @(posedge hrx_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_valid <= 1'b1;
    end else begin
      pad_valid <= hrx_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  // A frame already running when the reset ends is dropped up to its end.
  logic armed;
  logic take;
  logic held_valid;
  logic held_start;
  logic [7:0] held_data;

  assign take = pad_valid && armed;

  always_ff @(posedge hrx_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      held_valid <= 1'b0;
      held_start <= 1'b0;
    end else begin
      armed      <= armed || !pad_valid;
      held_valid <= take;
      held_start <= take && !held_valid;
    end
  end

  always_ff @(posedge hrx_clk) begin
    held_data <= pad_data;
  end

  // each byte waits one cycle so that the last one can be marked
  assign fifo_write      = held_valid;
  assign fifo_data.start = held_start;
  assign fifo_data.last  = !take;
  assign fifo_data.data  = held_data;

  // --------------------------------------------------------------------------
  // Flow control
  // --------------------------------------------------------------------------

  always_ff @(posedge hrx_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_live <= 1'b0;
      hrx_ready <= 1'b0;
    end else begin
      link_live <= 1'b1;
      hrx_ready <= link_live
                && released_sync
                && !hold_sync
                && (fifo_free >= ($clog2(FIFO_DEPTH)+1)'(unsigned'(RX_READY_FREE_MIN)));
    end
  end

endmodule
