s/^create_clock -name core_clk -period 7.518/create_clock -name core_clk -period 3.0/
