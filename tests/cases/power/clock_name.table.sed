# the register renamed as a clock-tree buffer
s/u_output_stage\.valid\$_DFF_PP0_/clkbuf_1_0_clk/
