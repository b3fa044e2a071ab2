// hand-written netlist of approved cells only
module on_list (clk, rst_n, select, data, result);
  input clk;
  input rst_n;
  input [1:0] select;
  input [3:0] data;
  output result;
  wire low;
  wire high;
  wire chosen;

  sg13g2_mux2_1 u_low (.A0(data[0]), .A1(data[1]), .S(select[0]), .X(low));
  sg13g2_mux2_1 u_high (.A0(data[2]), .A1(data[3]), .S(select[0]), .X(high));
  sg13g2_mux2_1 u_choose (.A0(low), .A1(high), .S(select[1]), .X(chosen));
  sg13g2_dfrbpq_1 u_hold (.CLK(clk), .RESET_B(rst_n), .D(chosen), .Q(result));
endmodule
