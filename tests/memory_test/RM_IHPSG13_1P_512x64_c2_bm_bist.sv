module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // every input, the clock too, is taken from the BIST pins while A_BIST_EN is high
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  /* verilator lint_off PINCONNECTEMPTY */
  faulty_array #(
    .WIDTH(64)
  ) u_array (
    .a_clk(clock),
    .a_enable(enable),
    .a_write(write),
    .a_read(read),
    .a_address(address),
    .a_data(data),
    .a_mask(mask),
    .a_out(A_DOUT),
    .b_clk(1'b0),
    .b_enable(1'b0),
    .b_write(1'b0),
    .b_read(1'b0),
    .b_address(9'd0),
    .b_data(64'd0),
    .b_mask(64'd0),
    .b_out()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
