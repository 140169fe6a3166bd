// ----------------------------------------------------------------------------
// final_gates.v : inferred and RTL gate cells with tree copies
// ----------------------------------------------------------------------------

module sittellon_nb (core_clk,
    scan_en,
    d);
 input core_clk;
 input scan_en;
 input [1:0] d;

 wire \u_core.u_chan_a.return_open ;
 wire \u_core.u_chan_a.u_gate_word.enable ;
 wire _00092_;

 sg13g2_slgcp_1 cgate_12 (.GATE(_00092_),
    .SCE(net5657),
    .CLK(clknet_leaf_108_core_clk_core),
    .GCLK(_23355_));
 sg13g2_slgcp_1 cgate_121 (.GATE(_00095_),
    .SCE(net5692),
    .CLK(clknet_leaf_119_core_clk_core),
    .GCLK(_23356_));
 sg13g2_slgcp_1 \u_core.u_chan_a.u_gate_word.u_cell  (.GATE(\u_core.u_chan_a.u_gate_word.enable ),
    .SCE(net6001),
    .CLK(clknet_leaf_3_core_clk_core),
    .GCLK(\u_core.u_chan_a.word_clk ));
 sg13g2_slgcp_1 \u_core.u_chan_a.u_gate_word.u_cell_1  (.GATE(\u_core.u_chan_a.u_gate_word.enable ),
    .SCE(net6002),
    .CLK(clknet_leaf_4_core_clk_core),
    .GCLK(\u_core.u_chan_a.word_clk_1 ));
 sg13g2_slgcp_1 \u_core.u_chan_a.u_gate_return.u_cell  (.GATE(\u_core.u_chan_a.return_open ),
    .SCE(net6003),
    .CLK(clknet_leaf_5_core_clk_core),
    .GCLK(\u_core.u_chan_a.return_clk ));
 sg13g2_sdfrbpq_1 \u_core.u_chan_a.word_next[0]$_DFFE_PP_  (.Q(\u_core.u_chan_a.word_next[0] ),
    .CLK(\u_core.u_chan_a.word_clk ),
    .RESET_B(net1984),
    .SCD(net7806),
    .D(_00886_),
    .SCE(net5692));
endmodule
