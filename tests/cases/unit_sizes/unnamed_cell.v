// a buffer named by no rule of the table, between two registers of the output stage
module unnamed_cell (clk, rst_n, data, result);
  input clk;
  input rst_n;
  input data;
  output result;
  wire held;
  wire passed;

  sg13g2_dfrbpq_1 \u_output_stage.first$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(data), .Q(held));
  sg13g2_buf_1 spare_buffer (.A(held), .X(passed));
  sg13g2_dfrbpq_1 \u_output_stage.last$_DFF_PN0_ (.CLK(clk), .RESET_B(rst_n), .D(passed), .Q(result));
endmodule
