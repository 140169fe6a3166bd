  // ==========================================================================
  // Gate checks, formal only
  // ==========================================================================

  logic formal_valid = 1'b0;

  always_ff @(posedge core_clk) begin
    formal_valid <= 1'b1;
  end

  // the proof starts from reset, which may fall again at any later cycle
  always_comb begin
    if (!formal_valid) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge core_clk) begin
    if (formal_valid && rst_n && $past(rst_n)) begin
      if (!$past(word_open)) begin
        assert (word_current == $past(word_current));
      end
      if (!$past(return_open)) begin
        assert (return_word == $past(return_word));
      end
    end
  end

