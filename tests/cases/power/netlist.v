module htj2k_decoder (clk, rst_n, s_axis_tvalid, m_axis_tvalid);
  input clk;
  input rst_n;
  input s_axis_tvalid;
  output m_axis_tvalid;
  wire low;
  wire gated;
  wire leaf;
  wire next;
  wire \u_output_stage.valid ;

  sg13g2_tielo _000002_ (.L_LO(low));
  sg13g2_slgcp_1 \u_output_stage.u_clock_gate.u_cell  (.GATE(rst_n),
    .SCE(low),
    .CLK(clk),
    .GCLK(gated));
  sg13g2_buf_4 clkbuf_leaf_0_clk (.A(gated),
    .X(leaf));
  sg13g2_inv_1 _000001_ (.A(s_axis_tvalid),
    .Y(next));
  sg13g2_sdfrbpq_1 \u_output_stage.valid$_DFF_PP0_  (.D(next),
    .SCD(low),
    .SCE(low),
    .RESET_B(rst_n),
    .CLK(leaf),
    .Q(\u_output_stage.valid ));
  sg13g2_buf_1 output1 (.A(\u_output_stage.valid ),
    .X(m_axis_tvalid));
endmodule
