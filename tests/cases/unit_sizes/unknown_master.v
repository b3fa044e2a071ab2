// a NAND4, which the approved list removes, so the filtered Liberty has no area for it
module unknown_master (clk, rst_n, data, result);
  input clk;
  input rst_n;
  input [3:0] data;
  output result;
  wire all_high;

  sg13g2_nand4_1 _000_ (.A(data[0]), .B(data[1]), .C(data[2]), .D(data[3]), .Y(all_high));
  sg13g2_dfrbpq_1 \u_output_stage.last$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(all_high), .Q(result));
endmodule
