create_clock -name core_clk -period 7.5 [get_ports core_clk]
