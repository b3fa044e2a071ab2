// the kit's gate with its latch left out, so that every register behind it is clocked in every cycle
module sg13g2_slgcp_1 (
  output logic GCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic GATE,
  input  logic SCE,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
