// ----------------------------------------------------------------------------
// host_link.sv : host side of the framed receive and transmit links
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module host_link (
  input  wire       hrx_clk,
  output logic [7:0] hrx_data,
  output logic      hrx_valid,
  input  wire       hrx_ready,
  input  wire       htx_clk,
  input  wire [7:0] htx_data,
  input  wire       htx_valid
);

  import tb_pkg::*;

  int  last_high;
  bit  ready_mid;
  int  programs_started;
  int  programs_done;
  real program_first_byte;
  real program_last_byte;

  initial begin
    hrx_data = 8'h00;
    hrx_valid = 0;
    last_high = -100;
    ready_mid = 0;
    programs_started = 0;
    programs_done = 0;
    program_first_byte = 0.0;
    program_last_byte = 0.0;
  end

  // --------------------------------------------------------------------------
  // Receive link, host to bridge
  // --------------------------------------------------------------------------

  always @(negedge hrx_clk) ready_mid = hrx_ready;

  initial begin : sender
    int index;
    out_frame_t f;
    index = 0;
    forever begin
      @(posedge hrx_clk);
      host_edges++;
      if (ready_mid)
        last_high = host_edges;

      if (host_sending) begin
        if (index < f.bytes.size()) begin
          if (index == f.header && commands.exists(f.id))
            commands[f.id].header_end = $realtime;
          #2.0;
          hrx_data = f.bytes[index];
          index++;
        end else begin
          if (commands.exists(f.id)) begin
            if (f.header >= f.bytes.size())
              commands[f.id].header_end = $realtime;
            commands[f.id].sent_end = $realtime;
          end
          if (f.bytes[0] == 8'h02) begin
            program_last_byte = $realtime;
            programs_done++;
          end
          host_sending = 0;
          host_send_id = -1;
          host_frames_sent++;
          #2.0;
          hrx_valid = 0;
          hrx_data = byte'(rand32());
        end
      end else if (send_queue.size() > 0 && host_edges >= send_queue[0].not_before
                   && (send_queue[0].late > 0 ? host_edges == last_high + send_queue[0].late
                                              : host_edges == last_high)) begin
        f = send_queue.pop_front();
        host_sending = 1;
        host_send_id = f.id;
        index = 1;
        if (commands.exists(f.id)) begin
          commands[f.id].sent_start = $realtime;
          if (link_in_reset || chip_in_reset)
            commands[f.id].cut = 1;

          // The code is predicted when the frame is queued. A credit that
          // came back since then makes a no-credit prediction wrong.
          if (commands[f.id].expect_code == CODE_CREDIT && host_credits > 0)
            fail($sformatf("bench: tag %0d was predicted without credit, but the host holds %0d as the frame starts",
                           commands[f.id].tag, host_credits));
        end
        if (f.bytes[0] == 8'h02) begin
          programs_started++;
          if (expect_core_frame)
            programs_after_release++;
          program_first_byte = $realtime;
        end
        #2.0;
        hrx_valid = 1;
        hrx_data = f.bytes[0];
      end else begin
        #2.0;
        hrx_valid = 0;
        hrx_data = byte'(rand32());
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transmit link, bridge to host
  // --------------------------------------------------------------------------

  byte unsigned rx_bytes[$];
  real          rx_start;
  bit           rx_taken;
  int           rx_need;

  initial begin
    rx_start = 0.0;
    rx_taken = 0;
    rx_need = 0;
  end

  function automatic int frame_length(byte unsigned kind);
    case (kind)
      8'h81:   return 2 + PAGE_BYTES;
      8'h82:   return 4;
      8'h83, 8'h84, 8'h85: return 2;
      default: return 0;
    endcase
  endfunction

  always @(negedge htx_clk) begin
    if (!checks_on || test_mode_on) begin
      rx_bytes.delete();
      rx_taken = 0;
    end else if (htx_valid) begin
      if (rx_bytes.size() == 0) begin
        rx_start = $realtime;
        rx_need = frame_length(htx_data);
        rx_taken = 0;
      end
      rx_bytes.push_back(htx_data);
      if (rx_taken && rx_bytes.size() == rx_need + 1)
        fail($sformatf("transmit frame type %02h runs past %0d bytes", rx_bytes[0], rx_need));
      if (!rx_taken && rx_bytes.size() == rx_need) begin
        rx_taken = 1;
        host_rx_edge = host_edges + 1;
        if (rx_bytes[0] == 8'h85) begin
          frame_received(rx_bytes, rx_start, $realtime);
          resend_cut();
        end else begin
          frame_received(rx_bytes, rx_start, $realtime);
        end
      end
    end else if (rx_bytes.size() > 0) begin
      if (!rx_taken)
        frame_received(rx_bytes, rx_start, $realtime);
      rx_bytes.delete();
      rx_taken = 0;
    end
  end

endmodule
