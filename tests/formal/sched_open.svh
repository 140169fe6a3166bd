  // ==========================================================================
  // Gate checks, formal only
  // ==========================================================================

  // With every gate passing the clock, a register behind a gate must keep
  // its value across each edge at which its registered enable was low.
  logic formal_valid = 1'b0;

  always_ff @(posedge core_clk) begin
    formal_valid <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (formal_valid && rst_n && $past(rst_n)) begin
      assert (phase <= SEQ_PARKED);
      if (!$past(cycle_open)) begin
        assert (cyc_kind == $past(cyc_kind));
        assert (cyc_ce == $past(cyc_ce));
        assert (cyc_gap == $past(cyc_gap));
      end
      if (!$past(die_open)) begin
        assert (reset_due == $past(reset_due));
        assert (unsure == $past(unsure));
        assert (flushing == $past(flushing));
        for (int d = 0; d < 4; d++) begin
          assert (die_state[d] == $past(die_state[d]));
          assert (busy_action[d] == $past(busy_action[d]));
          assert (die_code[d] == $past(die_code[d]));
        end
      end
      if (!$past(g_timer[0].poll_open)) begin
        assert (poll_timer[0] == $past(poll_timer[0]) && poll_due[0] == $past(poll_due[0]));
      end
      if (!$past(g_timer[1].poll_open)) begin
        assert (poll_timer[1] == $past(poll_timer[1]) && poll_due[1] == $past(poll_due[1]));
      end
      if (!$past(g_timer[2].poll_open)) begin
        assert (poll_timer[2] == $past(poll_timer[2]) && poll_due[2] == $past(poll_due[2]));
      end
      if (!$past(g_timer[3].poll_open)) begin
        assert (poll_timer[3] == $past(poll_timer[3]) && poll_due[3] == $past(poll_due[3]));
      end
    end
  end

