// ----------------------------------------------------------------------------
// spi_slave.sv : SPI mode 0 slave with held register request
// ----------------------------------------------------------------------------

module spi_slave
  import nb_pkg::*;
(
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        req_toggle,
  output logic        req_write,
  output reg_addr_t   req_addr,
  output logic [31:0] req_wdata,
  input  logic [31:0] rd_data
);

  // --------------------------------------------------------------------------
  // Frame reset
  // --------------------------------------------------------------------------

  // spi_cs_n high clears the frame state asynchronously, because spi_sck
  // does not run between frames.
  logic frame_rst_n;

  assign frame_rst_n = rst_n && (test_mode || !spi_cs_n);

  // --------------------------------------------------------------------------
  // Bit counter and shifters
  // --------------------------------------------------------------------------

  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        is_write;
  logic        is_read;
  logic [7:0]  byte_in;

  assign byte_in = {shift_in[6:0], spi_mosi};

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      shift_in  <= '0;
      shift_out <= '0;
      is_write  <= 1'b0;
      is_read   <= 1'b0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[29:0], spi_mosi};

      if (bit_count == 6'd7) begin
        is_write <= (byte_in == SPI_WRITE);
        is_read  <= (byte_in == SPI_READ);
      end

      if (bit_count == 6'd23) begin
        shift_out <= rd_data;
      end else begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------

  // The request stays unchanged for at least 16 clocks after each toggle,
  // long enough for the core to sample it without an acknowledge.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
    end else begin
      if (bit_count == 6'd15 && (is_write || is_read)) begin
        req_addr  <= byte_in;
        req_write <= is_write;
      end
      if (bit_count == 6'd15 && is_read) begin
        req_toggle <= !req_toggle;
      end
      if (bit_count == 6'd47 && is_write) begin
        req_wdata  <= {shift_in, spi_mosi};
        req_toggle <= !req_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data out
  // --------------------------------------------------------------------------

  logic read_window;

  assign read_window = is_read && (bit_count >= 6'd24) && (bit_count <= 6'd55);

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= read_window && shift_out[31];
    end
  end

endmodule
