VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sittellon_nb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
ROW row_0 CoreSite 200160 200340 N DO 400 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 200160 204120 FS DO 400 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 200160 207900 N DO 400 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 200160 211680 FS DO 400 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - pad_core_clk sg13g2_IOPadIn + FIXED ( 20000 200000 ) N ;
    - clkbuf_0_core_clk_core_regs sg13g2_buf_16 + PLACED ( 210240 200340 ) N ;
    - clkbuf_leaf_0_core_clk_core_regs sg13g2_buf_4 + PLACED ( 260160 200340 ) N ;
    - clkbuf_leaf_1_core_clk_core_regs sg13g2_buf_8 + PLACED ( 260160 204120 ) FS ;
    - clkload0 sg13g2_inv_1 + PLACED ( 270240 200340 ) N ;
    - clktap_balance_1_0 sg13g2_buf_8 + PLACED ( 300000 207900 ) N ;
    - u_core.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 320160 204120 ) FS ;
    - clkbuf_0_u_core.gclk sg13g2_buf_16 + PLACED ( 340320 204120 ) FS ;
    - clkbuf_1_0__f_u_core.gclk sg13g2_buf_4 + PLACED ( 380160 204120 ) FS ;
    - u_core.reg_a sg13g2_dfrbp_1 + PLACED ( 280320 200340 ) N ;
    - u_core.reg_b sg13g2_dfrbp_1 + PLACED ( 280320 204120 ) FS ;
    - u_core.reg_c sg13g2_dfrbp_1 + PLACED ( 310080 207900 ) N ;
    - u_core.reg_d sg13g2_dfrbp_1 + PLACED ( 400320 211680 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 20000 100 ) N ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( pad_core_clk pad ) + USE CLOCK ;
    - core_clk_core ( pad_core_clk p2c ) ( clkbuf_0_core_clk_core_regs A ) + USE CLOCK ;
    - clknet_0_core_clk_core_regs ( clkbuf_0_core_clk_core_regs X ) ( clkbuf_leaf_0_core_clk_core_regs A )
      ( clkbuf_leaf_1_core_clk_core_regs A ) ( clktap_balance_1_0 A ) + USE CLOCK ;
    - clknet_leaf_0_core_clk_core_regs ( clkbuf_leaf_0_core_clk_core_regs X ) ( u_core.reg_a CLK ) ( clkload0 A ) + USE CLOCK ;
    - clknet_leaf_1_core_clk_core_regs ( clkbuf_leaf_1_core_clk_core_regs X ) ( u_core.reg_b CLK ) ( u_core.u_gate.u_cell CLK ) + USE CLOCK ;
    - clktap_balance_1_0_net ( clktap_balance_1_0 X ) ( u_core.reg_c CLK ) + USE CLOCK ;
    - u_core.gclk ( u_core.u_gate.u_cell GCLK ) ( clkbuf_0_u_core.gclk A ) + USE CLOCK ;
    - clknet_0_u_core.gclk ( clkbuf_0_u_core.gclk X ) ( clkbuf_1_0__f_u_core.gclk A ) + USE CLOCK ;
    - clknet_1_0__leaf_u_core.gclk ( clkbuf_1_0__f_u_core.gclk X ) ( u_core.reg_d CLK ) + USE CLOCK ;
END NETS
END DESIGN
