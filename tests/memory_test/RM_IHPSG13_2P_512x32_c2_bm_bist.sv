module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        B_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // every input of a port, the clock too, is taken from its BIST pins while its BIST enable is high
  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [8:0]  a_address;
  logic [31:0] a_data;
  logic [31:0] a_mask;
  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [8:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] b_mask;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  faulty_array #(
    .WIDTH(32)
  ) u_array (
    .a_clk(a_clock),
    .a_enable(a_enable),
    .a_write(a_write),
    .a_read(a_read),
    .a_address(a_address),
    .a_data(a_data),
    .a_mask(a_mask),
    .a_out(A_DOUT),
    .b_clk(b_clock),
    .b_enable(b_enable),
    .b_write(b_write),
    .b_read(b_read),
    .b_address(b_address),
    .b_data(b_data),
    .b_mask(b_mask),
    .b_out(B_DOUT)
  );

endmodule
