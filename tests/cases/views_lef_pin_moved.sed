# Abstract with two pins off the layout: core_clk on the wrong layer, reg_req's shape pulled off the edge
/^  PIN core_clk$/,/^  END core_clk$/s/LAYER M4 ;/LAYER M5 ;/
/^  PIN reg_req$/,/^  END reg_req$/s/RECT  0 /RECT  0.5 /
