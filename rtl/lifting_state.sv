module lifting_state (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic [1:0]  ram_en,
  input  logic [1:0]  ram_we,
  input  logic [8:0]  ram_addr0,
  input  logic [8:0]  ram_addr1,
  input  logic [1:0]  ram_wsource0,
  input  logic [1:0]  ram_wsource1,
  input  logic        ram_state_select,
  input  logic        ram_ll_select,

  input  logic [63:0] state_write_data,
  output logic [63:0] state_read_data,
  output logic [63:0] ll_read_data,

  input  logic [15:0] out_even,
  input  logic [15:0] out_odd,
  input  logic        out_even_write,
  input  logic        out_odd_write,
  input  logic [5:0]  out_even_index,
  input  logic [5:0]  out_odd_index,
  input  logic        out_pack,
  input  logic [1:0]  out_lane,

  input  logic [5:0]  buffer_read_index,
  output logic [15:0] buffer_value,

  input  logic        bist_clock_enable,
  input  logic        bist_enable,
  input  logic        bist_port_b,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_value,
  input  logic [1:0]  bist_mask,
  output logic [1:0]  bist_fail
);

  // rows passed between levels within a pass: LL1 4 x 8, LL2 2 x 8, LL3 and LL4 1 x 8
  logic [15:0] buffer [64];

  always_ff @(posedge gated_clk) begin
    if (out_even_write) buffer[out_even_index] <= out_even;
    if (out_odd_write) buffer[out_odd_index] <= out_odd;
  end

  assign buffer_value = buffer[buffer_read_index];

  // rows kept in memory are gathered four columns to a word
  logic [15:0] pack_even [3];
  logic [15:0] pack_odd [4];

  always_ff @(posedge gated_clk) begin
    if (out_pack) begin
      if (out_lane != 2'd3) pack_even[out_lane] <= out_even;
      pack_odd[out_lane] <= out_odd;
    end
  end

  logic [63:0] write_data [2];
  logic [1:0]  write_source [2];

  assign write_source[0] = ram_wsource0;
  assign write_source[1] = ram_wsource1;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      case (write_source[r])
        2'd1: write_data[r] = {out_even, pack_even[2], pack_even[1], pack_even[0]};
        2'd2: write_data[r] = {pack_odd[3], pack_odd[2], pack_odd[1], pack_odd[0]};
        default: write_data[r] = state_write_data;
      endcase
    end
  end

  logic [63:0] macro_rdata [2];

  // the collars run on a clock of their own, in a memory test alone
  logic collar_clk;

  clock_gate u_collar_gate (
    .clk(clk),
    .enable(bist_clock_enable),
    .test_enable(scan_en),
    .gated_clk(collar_clk)
  );

  sram_1p_512x64 u_ram0 (
    .clk(clk),
    .collar_clk(collar_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .en(ram_en[0]),
    .we(ram_we[0]),
    .addr(ram_addr0),
    .wdata(write_data[0]),
    .write_lanes(4'hF),
    .rdata(macro_rdata[0]),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask[0]),
    .bist_fail(bist_fail[0])
  );

  sram_1p_512x64 u_ram1 (
    .clk(clk),
    .collar_clk(collar_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .en(ram_en[1]),
    .we(ram_we[1]),
    .addr(ram_addr1),
    .wdata(write_data[1]),
    .write_lanes(4'hF),
    .rdata(macro_rdata[1]),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask[1]),
    .bist_fail(bist_fail[1])
  );

  // which macro answers the state and the row reads
  logic state_select_1;
  logic state_select_2;
  logic ll_select_1;
  logic ll_select_2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_select_1 <= 1'b0;
      state_select_2 <= 1'b0;
      ll_select_1 <= 1'b0;
      ll_select_2 <= 1'b0;
    end else begin
      state_select_1 <= ram_state_select;
      state_select_2 <= state_select_1;
      ll_select_1 <= ram_ll_select;
      ll_select_2 <= ll_select_1;
    end
  end

  assign state_read_data = state_select_2 ? macro_rdata[1] : macro_rdata[0];
  assign ll_read_data = ll_select_2 ? macro_rdata[1] : macro_rdata[0];

endmodule
