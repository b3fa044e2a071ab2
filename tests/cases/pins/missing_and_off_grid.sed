/,test_mode,/d
s/^south,1980\.960,clk,/south,1981.000,clk,/
