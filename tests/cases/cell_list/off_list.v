// hand-written netlist with two cells that the approved list removes
module off_list (clk, rst_n, select, data, result);
  input clk;
  input rst_n;
  input [1:0] select;
  input [3:0] data;
  output result;
  wire chosen;
  wire strong;

  sg13g2_mux4_1 u_choose (.A0(data[0]), .A1(data[1]), .A2(data[2]), .A3(data[3]), .S0(select[0]), .S1(select[1]), .X(chosen));
  sg13g2_buf_16 u_drive (.A(chosen), .X(strong));
  sg13g2_dfrbpq_1 u_hold (.CLK(clk), .RESET_B(rst_n), .D(strong), .Q(result));
endmodule
