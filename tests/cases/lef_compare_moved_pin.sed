/^  PIN core_clk$/,/^  END core_clk$/s/LAYER Metal4 ;/LAYER Metal2 ;/
