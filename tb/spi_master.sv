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
  // rising edges, and spi_miso is taken at each rising edge. A held edge
  // goes at spi_rise_at when that is set before spi_go.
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
          if (spi_rise_at > $realtime + HALF)
            #(spi_rise_at - HALF - $realtime);
          spi_rise_at = 0.0;
        end
        #(HALF);
        bits_in[55 - i] = spi_miso;
        spi_sck = 1;
        if (i == request.stop_after - 1)
          spi_final_edge = $realtime;
        if (i == 47 && request.stop_after == 48 && request.bits[55:48] == 8'h02)
          timing_written(request.bits[47:40], request.bits[39:8], $realtime);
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
