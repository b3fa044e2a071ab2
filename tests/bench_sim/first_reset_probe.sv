// Bound into the bench, it reports the time at which both port resets have first been asserted, so that a run's
// failures can be told apart into those of a block that has never been reset and those after its first reset.
`timescale 1ns/1ps
module first_reset_probe (
  input logic rst_n,
  input logic reg_rst_n
);
  bit main_seen = 1'b0;
  bit port_seen = 1'b0;

  always @(rst_n) if (rst_n === 1'b0) main_seen = 1'b1;
  always @(reg_rst_n) if (reg_rst_n === 1'b0) port_seen = 1'b1;

  initial begin
    wait (main_seen && port_seen);
    $info("FIRST RESET: rst_n and reg_rst_n have both been asserted");
  end
endmodule

bind tb_htj2k_decoder first_reset_probe u_first_reset_probe (
  .rst_n(rst_n),
  .reg_rst_n(reg_rst_n)
);
