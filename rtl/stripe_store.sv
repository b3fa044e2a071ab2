module stripe_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        sw_valid,
  output logic        sw_ready,
  input  logic [2:0]  sw_macro,
  input  logic [8:0]  sw_addr,
  input  logic [63:0] sw_data,
  input  logic [3:0]  sw_lanes,
  input  logic        slot_fill,
  input  logic [3:0]  slot_fill_sb,
  input  logic        slot_fill_slot,
  input  logic        st_rd_valid,
  input  logic [2:0]  st_rd_macro,
  input  logic [8:0]  st_rd_addr,
  output logic [63:0] st_rd_data,
  output logic [31:0] slot_full,
  input  logic        slot_release,
  input  logic [3:0]  slot_release_sb,
  input  logic        slot_release_slot,
  input  logic        bist_clock_enable,
  input  logic        bist_enable,
  input  logic        bist_port_b,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_value,
  input  logic [5:0]  bist_mask,
  output logic [5:0]  bist_fail
);

  logic [5:0] read_hit;
  logic [5:0] write_hit;
  logic [5:0] ram_en;
  logic [5:0][8:0] ram_addr;
  logic [5:0][63:0] ram_rdata;
  logic [2:0] read_macro_1;
  logic [2:0] read_macro_2;
  logic gated_clk;
  logic clock_enable;
  logic in_reset;

  // a simulator applies a reset that is low from time zero only at a clock edge, so a free-running flag opens the
  // gate in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // the read select follows st_rd_macro in every cycle, valid or not, so the clock runs until the two agree
  assign clock_enable = in_reset || slot_fill || slot_release || (st_rd_macro != read_macro_1) ||
                        (read_macro_1 != read_macro_2);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // a slot flag or a new read select must find the clock running
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   clock_enable || !(slot_fill | slot_release | (st_rd_macro != read_macro_1)))
    else $error("stripe_store: input event with the clock stopped");
  /* verilator lint_on SYNCASYNCNET */

  // the wavelet always wins the port
  assign sw_ready = !(st_rd_valid && (st_rd_macro == sw_macro));

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_hit[i] = st_rd_valid && (st_rd_macro == 3'(i));
      write_hit[i] = sw_valid && (sw_macro == 3'(i)) && !read_hit[i];
      ram_en[i] = read_hit[i] || write_hit[i];
      ram_addr[i] = read_hit[i] ? st_rd_addr : sw_addr;
    end
  end

  // the macros and their read registers are on the free clock, the collars on a clock of their own that runs in
  // a memory test alone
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
    .we(write_hit[0]),
    .addr(ram_addr[0]),
    .wdata(sw_data),
    .write_lanes(sw_lanes),
    .rdata(ram_rdata[0]),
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
    .we(write_hit[1]),
    .addr(ram_addr[1]),
    .wdata(sw_data),
    .write_lanes(sw_lanes),
    .rdata(ram_rdata[1]),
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

  sram_1p_512x64 u_ram2 (
    .clk(clk),
    .collar_clk(collar_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .en(ram_en[2]),
    .we(write_hit[2]),
    .addr(ram_addr[2]),
    .wdata(sw_data),
    .write_lanes(sw_lanes),
    .rdata(ram_rdata[2]),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask[2]),
    .bist_fail(bist_fail[2])
  );

  sram_1p_512x64 u_ram3 (
    .clk(clk),
    .collar_clk(collar_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .en(ram_en[3]),
    .we(write_hit[3]),
    .addr(ram_addr[3]),
    .wdata(sw_data),
    .write_lanes(sw_lanes),
    .rdata(ram_rdata[3]),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask[3]),
    .bist_fail(bist_fail[3])
  );

  sram_1p_512x64 u_ram4 (
    .clk(clk),
    .collar_clk(collar_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .en(ram_en[4]),
    .we(write_hit[4]),
    .addr(ram_addr[4]),
    .wdata(sw_data),
    .write_lanes(sw_lanes),
    .rdata(ram_rdata[4]),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask[4]),
    .bist_fail(bist_fail[4])
  );

  sram_1p_512x64 u_ram5 (
    .clk(clk),
    .collar_clk(collar_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .en(ram_en[5]),
    .we(write_hit[5]),
    .addr(ram_addr[5]),
    .wdata(sw_data),
    .write_lanes(sw_lanes),
    .rdata(ram_rdata[5]),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask[5]),
    .bist_fail(bist_fail[5])
  );

  // six-way read select after the capture flops
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro_1 <= '0;
      read_macro_2 <= '0;
    end else begin
      read_macro_1 <= st_rd_macro;
      read_macro_2 <= read_macro_1;
    end
  end

  always_comb begin
    case (read_macro_2)
      3'd0: st_rd_data = ram_rdata[0];
      3'd1: st_rd_data = ram_rdata[1];
      3'd2: st_rd_data = ram_rdata[2];
      3'd3: st_rd_data = ram_rdata[3];
      3'd4: st_rd_data = ram_rdata[4];
      default: st_rd_data = ram_rdata[5];
    endcase
  end

  // slot flags
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (slot_fill && ({slot_fill_sb, slot_fill_slot} == 5'(i))) begin
          slot_full[i] <= 1'b1;
        end else if (slot_release && ({slot_release_sb, slot_release_slot} == 5'(i))) begin
          slot_full[i] <= 1'b0;
        end
      end
    end
  end

endmodule
