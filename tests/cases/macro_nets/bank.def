VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_nets ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 300000 ) ;
COMPONENTS 1 ;
    - u_core.g_bank\[6\].u_port.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 100000 100000 ) N ;
END COMPONENTS
NETS 5 ;
    - plain_addr_1 ( u_core.g_bank\[6\].u_port.u_sram.u_macro A_ADDR[1] ) + USE SIGNAL ;
    - u_core.g_bank\[6\].u_port.addr_q\[0\] ( u_core.g_bank\[6\].u_port.u_sram.u_macro A_ADDR[0] ) + USE SIGNAL ;
    - u_core.g_bank\[6\].u_port.u_sram.rdata\[3\] ( u_core.g_bank\[6\].u_port.u_sram.u_macro A_DOUT[3] ) + USE SIGNAL ;
    - net77 ( u_core.g_bank\[6\].u_port.u_sram.u_macro A_BIST_ADDR[0] ) + USE SIGNAL ;
    - bank_clock ( u_core.g_bank\[6\].u_port.u_sram.u_macro A_CLK ) + USE CLOCK ;
END NETS
END DESIGN
