// ----------------------------------------------------------------------------
// spi_master.sv : mode 0 SPI master at 10 MHz
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso
);

  import tb_pkg::*;

  localparam real HALF = 50.0;

  initial begin
    spi_sck = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
  end

  // Requests come from bench::spi_transfer; cs_n rises after stop_after
  // rising edges, and spi_miso is taken at each rising edge.
  initial begin : server
    spi_request_t request;
    logic [55:0]  bits_in;
    forever begin
      while (spi_requests.size() == 0)
        #(100.0);
      request = spi_requests.pop_front();
      bits_in = '0;
      if (checks_on && spi_miso !== 1'b0)
        fail("spi_miso high while spi_cs_n is high");
      spi_cs_n = 0;
      for (int i = 0; i < request.stop_after; i++) begin
        spi_mosi = request.bits[55 - i];
        if (i == request.hold_at) begin
          spi_waiting = 1;
          while (!spi_go)
            #(10.0);
          spi_go = 0;
          spi_waiting = 0;
        end
        #(HALF);
        bits_in[55 - i] = spi_miso;
        spi_sck = 1;
        #(HALF);
        spi_sck = 0;
      end
      #(HALF);
      spi_cs_n = 1;
      spi_mosi = 0;
      #(2.0 * HALF);
      spi_results[request.ticket] = bits_in;
      spi_done = request.ticket;
    end
  end

endmodule
