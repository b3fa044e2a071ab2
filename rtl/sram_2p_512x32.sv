module sram_2p_512x32 (
  input  logic        clk,
  input  logic        collar_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,
  input  logic        bist_enable,
  input  logic        bist_port_b,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_value,
  input  logic        bist_mask_a,
  input  logic        bist_mask_b,
  output logic        bist_fail_a,
  output logic        bist_fail_b
);

  logic [31:0] macro_a_rdata;
  logic [31:0] macro_b_rdata;

  // one collar per port, index 0 for port a and 1 for port b
  logic [1:0] port_en;
  logic [1:0] port_mask;
  logic [1:0][31:0] port_rdata;
  logic [1:0] collar_enable;
  logic [1:0] collar_access;
  logic [1:0] collar_write;
  logic [1:0][8:0] collar_address;
  logic [1:0][31:0] pattern;
  logic [1:0] macro_bist_enable;
  logic [1:0] port_fail;

  assign port_en = {b_en, a_en};
  assign port_mask = {bist_mask_b, bist_mask_a};
  assign port_rdata = {b_rdata, a_rdata};

  for (genvar p = 0; p < 2; p++) begin : g_collar
    logic collar_background;
    logic collar_value;
    logic collar_mask;
    logic collar_start;
    logic [1:0] compare_read;
    logic [1:0] expected_even;
    logic [1:0] expected_odd;
    logic mismatch;

    assign collar_start = bist_enable && !collar_enable[p];

    // collar registers next to the macro, the port taking the accesses of its own phase
    always_ff @(posedge collar_clk or negedge rst_n) begin
      if (!rst_n) begin
        collar_enable[p] <= 1'b0;
        collar_access[p] <= 1'b0;
        collar_write[p] <= 1'b0;
        collar_address[p] <= '0;
        collar_background <= 1'b0;
        collar_value <= 1'b0;
        collar_mask <= 1'b0;
      end else begin
        collar_enable[p] <= bist_enable;
        collar_access[p] <= bist_access && (bist_port_b == 1'(p));
        collar_write[p] <= bist_write;
        collar_address[p] <= bist_address;
        collar_background <= bist_background;
        collar_value <= bist_value;
        if (collar_start) begin
          collar_mask <= port_mask[p];
        end
      end
    end

    // the alternating background flips the odd bits
    assign pattern[p] = {16{collar_value ^ collar_background, collar_value}};
    assign macro_bist_enable[p] = collar_enable[p] && !test_mode;

    // expected word, in step with the read register
    always_ff @(posedge collar_clk or negedge rst_n) begin
      if (!rst_n) begin
        compare_read <= '0;
        expected_even <= '0;
        expected_odd <= '0;
      end else begin
        compare_read <= {compare_read[0], collar_access[p] && !collar_write[p]};
        expected_even <= {expected_even[0], collar_value ^ collar_mask};
        expected_odd <= {expected_odd[0], collar_value ^ collar_background ^ collar_mask};
      end
    end

    // compare after the read register, so that the macro output keeps its one load
    assign mismatch = port_rdata[p] != {16{expected_odd[1], expected_even[1]}};

    always_ff @(posedge collar_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_fail[p] <= 1'b0;
      end else if (collar_start) begin
        port_fail[p] <= 1'b0;
      end else if (compare_read[1] && mismatch) begin
        port_fail[p] <= 1'b1;
      end
    end

    // the BIST enable of a port has no timing check in the macro, so both enables of that port must be low in the
    // cycles around its change
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
                     $changed(macro_bist_enable[p]) |=> !$past(port_en[p], 2) && !$past(collar_access[p], 2) &&
                                                        !$past(port_en[p]) && !$past(collar_access[p]) &&
                                                        !port_en[p] && !collar_access[p])
      else $error("sram_2p_512x32: BIST enable of port %s changed next to an access", p == 0 ? "A" : "B");
    /* verilator lint_on SYNCASYNCNET */
  end

  assign bist_fail_a = port_fail[0];
  assign bist_fail_b = port_fail[1];

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_en),
    .A_WEN(a_we),
    .A_REN(~a_we),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_a_rdata),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_enable[0]),
    .A_BIST_MEN(collar_access[0]),
    .A_BIST_WEN(collar_write[0]),
    .A_BIST_REN(~collar_write[0]),
    .A_BIST_ADDR(collar_address[0]),
    .A_BIST_DIN(pattern[0]),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_en),
    .B_WEN(b_we),
    .B_REN(~b_we),
    .B_ADDR(b_addr),
    .B_DIN(b_wdata),
    .B_DLY(1'b1),
    .B_DOUT(macro_b_rdata),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(macro_bist_enable[1]),
    .B_BIST_MEN(collar_access[1]),
    .B_BIST_WEN(collar_write[1]),
    .B_BIST_REN(~collar_write[1]),
    .B_BIST_ADDR(collar_address[1]),
    .B_BIST_DIN(pattern[1]),
    .B_BIST_BM({32{1'b1}})
  );

  // the macro outputs settle 6.6 ns after the clock, so they are only captured here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
      b_rdata <= '0;
    end else begin
      a_rdata <= macro_a_rdata;
      b_rdata <= macro_b_rdata;
    end
  end

endmodule
