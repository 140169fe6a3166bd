// ----------------------------------------------------------------------------
// reference_gates.v : RTL gate with a registered enable, ungated style
// ----------------------------------------------------------------------------

module sittellon_nb(core_clk_core, scan_en_core, open_d, load, d, q);
  input core_clk_core;
  input scan_en_core;
  input open_d;
  input load;
  input [1:0] d;
  output [2:0] q;
  wire _17_;
  wire _18_;
  wire \u_core.u_chan_a.return_clk ;
  wire \u_core.u_chan_a.return_open ;
  wire \u_core.u_chan_a.return_word[0] ;
  wire \u_core.u_chan_a.return_word[1] ;
  sg13g2_dfrbpq_1 \u_core.u_chan_a.return_open$_DFF_PN1_  (
    .CLK(core_clk_core),
    .D(open_d),
    .Q(\u_core.u_chan_a.return_open ),
    .RESET_B(1'b1)
  );
  sg13g2_slgcp_1 \u_core.u_chan_a.u_gate_return.u_cell  (
    .CLK(core_clk_core),
    .GATE(\u_core.u_chan_a.return_open ),
    .GCLK(\u_core.u_chan_a.return_clk ),
    .SCE(scan_en_core)
  );
  sg13g2_mux2_1 _40_ (
    .A0(\u_core.u_chan_a.return_word[0] ),
    .A1(d[0]),
    .S(load),
    .X(_17_)
  );
  sg13g2_mux2_1 _41_ (
    .A0(\u_core.u_chan_a.return_word[1] ),
    .A1(d[1]),
    .S(load),
    .X(_18_)
  );
  sg13g2_dfrbpq_1 \u_core.u_chan_a.return_word[0]$_DFF_P_  (
    .CLK(\u_core.u_chan_a.return_clk ),
    .D(_17_),
    .Q(\u_core.u_chan_a.return_word[0] ),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.u_chan_a.return_word[1]$_DFF_P_  (
    .CLK(\u_core.u_chan_a.return_clk ),
    .D(_18_),
    .Q(\u_core.u_chan_a.return_word[1] ),
    .RESET_B(1'b1)
  );
  assign q = {\u_core.u_chan_a.return_open , \u_core.u_chan_a.return_word[1] , \u_core.u_chan_a.return_word[0] };
endmodule
