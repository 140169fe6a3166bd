// ----------------------------------------------------------------------------
// cpl_reads.sv : completion entry 13 never read while it is free
// ----------------------------------------------------------------------------

// The mutant loads entry 13 in every cycle in which the write pointer is on
// it, so its content differs from the original only while write_index is 13.
// The proof shows that in those cycles no retire, frame start or frame
// header reads entry 13.
module cpl_reads (
  input logic        core_clk,
  input logic        sys_rst_n,
  input logic        rst_n,
  input logic        core_reset_applied,
  input logic        link_reset,
  input logic        link_back_reset,
  input logic        decode_valid,
  input logic [8:0]  decode_cpl,
  input logic        decode_reject,
  input logic        cpl_valid_a,
  input logic [8:0]  cpl_a,
  input logic        cpl_valid_b,
  input logic [8:0]  cpl_b,
  input logic        page_ready_valid_a,
  input logic [3:0]  page_ready_slot_a,
  input logic        page_ready_valid_b,
  input logic [3:0]  page_ready_slot_b,
  input logic [1:0]  credit_return,
  input logic        decode_credit,
  input logic        timeout_a,
  input logic        timeout_b,
  input logic [5:0]  tx_free,
  input logic        hr_rvalid,
  input logic [63:0] hr_rdata,
  input logic        sr_grant,
  input logic        sr_rvalid,
  input logic [31:0] sr_rdata,
  input logic [4:0]  match_tag,
  input logic        match_hit,
  input logic [3:0]  frames_sent_gray
);

  (* gclk *) logic formal_clk;

  logic [5:0] write_index;
  logic [5:0] read_index;
  logic [5:0] build_index;
  logic [5:0] total_count;
  logic [5:0] built_count;
  logic       entry_retire;
  logic       retire_event;
  logic       build_entry_start;
  logic [1:0] build_state;
  logic       build_core;
  logic       core_frame_due;
  logic       core_frame_built;

  cpl_queue u_queue (
    .core_clk           (core_clk),
    .sys_rst_n          (sys_rst_n),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .core_reset_applied (core_reset_applied),
    .link_reset         (link_reset),
    .link_back_reset    (link_back_reset),
    .decode_valid       (decode_valid),
    .decode_cpl         (decode_cpl),
    .decode_reject      (decode_reject),
    .decode_ready       (),
    .cpl_valid_a        (cpl_valid_a),
    .cpl_a              (cpl_a),
    .cpl_ready_a        (),
    .cpl_valid_b        (cpl_valid_b),
    .cpl_b              (cpl_b),
    .cpl_ready_b        (),
    .page_ready_valid_a (page_ready_valid_a),
    .page_ready_slot_a  (page_ready_slot_a),
    .page_ready_ready_a (),
    .page_ready_valid_b (page_ready_valid_b),
    .page_ready_slot_b  (page_ready_slot_b),
    .page_ready_ready_b (),
    .credit_return      (credit_return),
    .decode_credit      (decode_credit),
    .timeout_a          (timeout_a),
    .timeout_b          (timeout_b),
    .tx_write           (),
    .tx_data            (),
    .tx_free            (tx_free),
    .hr_req             (),
    .hr_slot            (),
    .hr_addr            (),
    .hr_rvalid          (hr_rvalid),
    .hr_rdata           (hr_rdata),
    .sr_req             (),
    .sr_addr            (),
    .sr_grant           (sr_grant),
    .sr_rvalid          (sr_rvalid),
    .sr_rdata           (sr_rdata),
    .match_slot         (),
    .match_tag          (match_tag),
    .match_hit          (match_hit),
    .frames_sent_gray   (frames_sent_gray),
    .tag_free           (),
    .tag_free_tag       (),
    .read_release       (),
    .read_release_slot  (),
    .credits_sent       (),
    .reject_hold        (),
    .empty              (),
    .credits_unsent     (),
    .frames_sent        (),
    .errors             (),
    .write_index        (write_index),
    .read_index         (read_index),
    .build_index        (build_index),
    .total_count        (total_count),
    .built_count        (built_count),
    .entry_retire       (entry_retire),
    .retire_event       (retire_event),
    .build_entry_start  (build_entry_start),
    .build_state        (build_state),
    .build_core         (build_core),
    .core_frame_due     (core_frame_due),
    .core_frame_built   (core_frame_built)
  );

  // ---- pointer relations, proved along with the property ----
  logic [6:0] write_sum;
  logic [6:0] build_sum;
  logic [5:0] write_expected;
  logic [5:0] build_expected;

  assign write_sum      = {1'b0, read_index} + {1'b0, total_count};
  assign build_sum      = {1'b0, read_index} + {1'b0, built_count};
  assign write_expected = write_sum >= 7'd49 ? write_sum[5:0] - 6'd49 : write_sum[5:0];
  assign build_expected = build_sum >= 7'd49 ? build_sum[5:0] - 6'd49 : build_sum[5:0];

  // ---- clock and input timing ----
  logic started;

  initial begin
    started = 1'b0;
  end

  always @(posedge formal_clk) begin
    started <= 1'b1;
    if (!started) begin
      assume (!sys_rst_n && !rst_n);
    end else begin
      assume (core_clk != $past(core_clk));
      if (!$rose(core_clk)) begin
        assume ($stable({sys_rst_n, rst_n, core_reset_applied, link_reset, link_back_reset,
                         decode_valid, decode_cpl, decode_reject, cpl_valid_a, cpl_a, cpl_valid_b,
                         cpl_b, page_ready_valid_a, page_ready_slot_a, page_ready_valid_b,
                         page_ready_slot_b, credit_return, decode_credit, timeout_a, timeout_b,
                         tx_free, hr_rvalid, hr_rdata, sr_grant, sr_rvalid, sr_rdata, match_tag,
                         match_hit, frames_sent_gray}));
      end
    end

    // The completion reserve keeps the queue from filling.
    assume (total_count != 6'd49);

    // A frame is counted sent after its last byte, which the builder wrote,
    // and a link reset, which empties the transmit path, lasts far longer
    // than the synchronizer of the sent count.
    assume (!retire_event || link_back_reset || built_count != 6'd0 || (core_frame_due && core_frame_built));

    if (rst_n) begin
      assert (write_index < 6'd49 && read_index < 6'd49 && build_index < 6'd49);
      assert (total_count < 6'd49);
      assert (write_index == write_expected);
      assert (build_index == build_expected);
      assert (built_count <= total_count);
      if (build_state != 2'd0 && !build_core) begin
        assert (built_count < total_count);
      end
      if (write_index == 6'd13) begin
        assert (!(entry_retire && read_index == 6'd13));
        assert (!(build_entry_start && build_index == 6'd13));
        assert (!(build_state != 2'd0 && !build_core && build_index == 6'd13));
      end
    end
  end

endmodule
