  // ==========================================================================
  // Gate checks, formal only
  // ==========================================================================

  logic formal_valid = 1'b0;

  always_ff @(posedge core_clk) begin
    formal_valid <= 1'b1;
  end

  always_comb begin
    if (!formal_valid) begin
      assume (!rst_n);
      assume (!sys_rst_n);
    end
  end

  always_ff @(posedge core_clk) begin
    if (formal_valid && rst_n && $past(rst_n) && !$past(ahead_open)) begin
      assert (ahead_word == $past(ahead_word));
    end
  end

