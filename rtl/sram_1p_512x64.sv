module sram_1p_512x64 (
  input  logic        clk,
  input  logic        collar_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [3:0]  write_lanes,
  output logic [63:0] rdata,
  input  logic        bist_enable,
  input  logic        bist_port_b,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_value,
  input  logic        bist_mask,
  output logic        bist_fail
);

  logic [63:0] macro_rdata;

  // collar registers next to the macro
  logic collar_enable;
  logic collar_access;
  logic collar_write;
  logic [8:0] collar_address;
  logic collar_background;
  logic collar_value;
  logic collar_mask;
  logic collar_start;
  logic macro_bist_enable;
  logic [63:0] pattern;

  assign collar_start = bist_enable && !collar_enable;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_enable <= 1'b0;
      collar_access <= 1'b0;
      collar_write <= 1'b0;
      collar_address <= '0;
      collar_background <= 1'b0;
      collar_value <= 1'b0;
      collar_mask <= 1'b0;
    end else begin
      collar_enable <= bist_enable;
      collar_access <= bist_access && !bist_port_b;
      collar_write <= bist_write;
      collar_address <= bist_address;
      collar_background <= bist_background;
      collar_value <= bist_value;
      if (collar_start) begin
        collar_mask <= bist_mask;
      end
    end
  end

  // the alternating background flips the odd bits
  assign pattern = {32{collar_value ^ collar_background, collar_value}};
  assign macro_bist_enable = collar_enable && !test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(we),
    .A_REN(~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_rdata),
    .A_BM({{16{write_lanes[3]}}, {16{write_lanes[2]}}, {16{write_lanes[1]}}, {16{write_lanes[0]}}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_enable),
    .A_BIST_MEN(collar_access),
    .A_BIST_WEN(collar_write),
    .A_BIST_REN(~collar_write),
    .A_BIST_ADDR(collar_address),
    .A_BIST_DIN(pattern),
    .A_BIST_BM({64{1'b1}})
  );

  // the macro output settles 6.5 ns after the clock, so it is only captured here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_rdata;
    end
  end

  // expected word, in step with the read register
  logic [1:0] compare_read;
  logic [1:0] expected_even;
  logic [1:0] expected_odd;
  logic mismatch;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_read <= '0;
      expected_even <= '0;
      expected_odd <= '0;
    end else begin
      compare_read <= {compare_read[0], collar_access && !collar_write};
      expected_even <= {expected_even[0], collar_value ^ collar_mask};
      expected_odd <= {expected_odd[0], collar_value ^ collar_background ^ collar_mask};
    end
  end

  // compare after the read register, so that the macro output keeps its one load
  assign mismatch = rdata != {32{expected_odd[1], expected_even[1]}};

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (collar_start) begin
      bist_fail <= 1'b0;
    end else if (compare_read[1] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // A_BIST_EN has no timing check in the macro, so both enables must be low in the cycles around its change
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   $changed(macro_bist_enable) |=> !$past(en, 2) && !$past(collar_access, 2) && !$past(en) &&
                                                   !$past(collar_access) && !en && !collar_access)
    else $error("sram_1p_512x64: A_BIST_EN changed next to an access");
  /* verilator lint_on SYNCASYNCNET */

endmodule
