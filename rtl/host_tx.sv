// ----------------------------------------------------------------------------
// host_tx.sv : host transmit link and frame-sent count
// ----------------------------------------------------------------------------

module host_tx
  import nb_pkg::*;
#(
  parameter int FIFO_DEPTH = TX_FIFO_DEPTH
) (
  input  logic                          hrx_clk,
  input  logic                          rst_n,
  input  logic                          count_rst_n,
  input  logic                          stop,

  input  link_byte_t                    fifo_data,
  input  logic                          fifo_empty,
  input  logic [$clog2(FIFO_DEPTH):0]   fifo_used,
  output logic                          fifo_read,

  output logic [7:0]                    htx_data,
  output logic                          htx_valid,

  output logic [3:0]                    frames_sent_gray
);

  localparam int COUNT_BITS = $clog2(FIFO_DEPTH) + 1;

  // --------------------------------------------------------------------------
  // Frame start
  // --------------------------------------------------------------------------

  // A read data frame starts once 16 of its bytes are buffered, a short frame
  // once all of it is, so that no frame pauses on the link.
  logic [COUNT_BITS-1:0] bytes_needed;
  logic [COUNT_BITS-1:0] head_needed;
  logic                  in_frame;
  logic                  out_last;
  logic                  can_start;

  always_comb begin
    case (fifo_data.data)
      TX_READ_DATA:  bytes_needed = COUNT_BITS'(16);
      TX_COMPLETION: bytes_needed = COUNT_BITS'(4);
      default:       bytes_needed = COUNT_BITS'(2);
    endcase
  end

  // The start compare uses the head's need registered a cycle earlier, to
  // keep the FIFO read mux off the path. That value is current whenever
  // htx_valid is low, because nothing was read in the previous cycle, and a
  // newly written head shows only after its write pointer has crossed.
  assign can_start = !in_frame
                  && !htx_valid
                  && !fifo_empty
                  && (fifo_used >= head_needed);

  // stop comes one edge ahead of the soft reset, so htx_valid falls on a
  // clock edge that the frame count also sees. An asynchronous clear alone
  // could reach the pin after the host samples a last byte that is never
  // counted, and the frame would be sent twice.
  assign fifo_read = !stop && ((in_frame && !fifo_empty) || can_start);

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge hrx_clk) begin
    htx_data <= fifo_data.data;
  end

  always_ff @(posedge hrx_clk or negedge rst_n) begin
    if (!rst_n) begin
      htx_valid   <= 1'b0;
      out_last    <= 1'b0;
      in_frame    <= 1'b0;
      head_needed <= COUNT_BITS'(2);
    end else begin
      head_needed <= bytes_needed;
      htx_valid   <= fifo_read;
      out_last    <= fifo_read && fifo_data.last;
      if (fifo_read) begin
        in_frame <= !fifo_data.last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frames sent
  // --------------------------------------------------------------------------

  // Only rst_n clears the count, so that a frame that ends in the edge on
  // which a soft reset asserts is still counted by the core.
  logic [3:0] sent_count;
  logic [3:0] sent_next;

  assign sent_next = sent_count + 4'd1;

  always_ff @(posedge hrx_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      sent_count       <= 4'd0;
      frames_sent_gray <= 4'd0;
    end else if (htx_valid && out_last) begin
      sent_count       <= sent_next;
      frames_sent_gray <= sent_next ^ (sent_next >> 1);
    end
  end

endmodule
