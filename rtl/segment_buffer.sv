module segment_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic        wr_buf,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        mel_rd_req,
  input  logic        mel_rd_buf,
  input  logic [8:0]  mel_rd_addr,
  output logic        mel_rd_gnt,
  output logic        mel_rd_valid,
  output logic [31:0] mel_rd_data,
  input  logic        vlc_rd_req,
  input  logic        vlc_rd_buf,
  input  logic [8:0]  vlc_rd_addr,
  output logic        vlc_rd_gnt,
  output logic        vlc_rd_valid,
  output logic [31:0] vlc_rd_data,
  input  logic        magsgn_rd_req,
  input  logic        magsgn_rd_buf,
  input  logic [8:0]  magsgn_rd_addr,
  output logic        magsgn_rd_valid,
  output logic [31:0] magsgn_rd_data,
  input  logic        bist_clock_enable,
  input  logic        bist_enable,
  input  logic        bist_port_b,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_value,
  input  logic [3:0]  bist_mask,
  output logic [3:0]  bist_fail
);

  logic [1:0] write_hit;
  logic [1:0] mel_hit;
  logic [1:0] vlc_hit;
  logic [1:0] magsgn_hit;
  logic [1:0] a_en;
  logic [1:0] a_we;
  logic [1:0][8:0] a_addr;
  logic [1:0][31:0] a_rdata;
  logic [1:0] b_en;
  logic [1:0] b_we;
  logic [1:0][8:0] b_addr;
  logic [1:0][31:0] b_rdata;
  logic prefer_vlc;
  logic conflict;

  // port a: ingest write, else mel and vlc in turn
  always_comb begin
    conflict = mel_rd_req && vlc_rd_req && (mel_rd_buf == vlc_rd_buf);
    mel_rd_gnt = mel_rd_req && !(wr_en && (wr_buf == mel_rd_buf)) && !(conflict && prefer_vlc);
    vlc_rd_gnt = vlc_rd_req && !(wr_en && (wr_buf == vlc_rd_buf)) && !(conflict && !prefer_vlc);
    for (int i = 0; i < 2; i++) begin
      write_hit[i] = wr_en && (wr_buf == 1'(i));
      mel_hit[i] = mel_rd_gnt && (mel_rd_buf == 1'(i));
      vlc_hit[i] = vlc_rd_gnt && (vlc_rd_buf == 1'(i));
      magsgn_hit[i] = magsgn_rd_req && (magsgn_rd_buf == 1'(i)) && !write_hit[i];
      a_en[i] = write_hit[i] || mel_hit[i] || vlc_hit[i];
      a_we[i] = write_hit[i];
      if (write_hit[i]) begin
        a_addr[i] = wr_addr;
      end else if (vlc_hit[i]) begin
        a_addr[i] = vlc_rd_addr;
      end else begin
        a_addr[i] = mel_rd_addr;
      end
      b_en[i] = write_hit[i] || magsgn_hit[i];
      b_we[i] = write_hit[i];
      b_addr[i] = write_hit[i] ? {wr_addr[8:1], 1'b1} : magsgn_rd_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_vlc <= 1'b0;
    end else if (conflict) begin
      prefer_vlc <= !prefer_vlc;
    end
  end

  // the collars run on a clock of their own, in a memory test alone
  logic collar_clk;

  clock_gate u_collar_gate (
    .clk(clk),
    .enable(bist_clock_enable),
    .test_enable(scan_en),
    .gated_clk(collar_clk)
  );

  sram_2p_512x32 u_ram0 (
    .clk(clk),
    .collar_clk(collar_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_en(a_en[0]),
    .a_we(a_we[0]),
    .a_addr(a_addr[0]),
    .a_wdata(wr_data[31:0]),
    .a_rdata(a_rdata[0]),
    .b_en(b_en[0]),
    .b_we(b_we[0]),
    .b_addr(b_addr[0]),
    .b_wdata(wr_data[63:32]),
    .b_rdata(b_rdata[0]),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask_a(bist_mask[0]),
    .bist_mask_b(bist_mask[1]),
    .bist_fail_a(bist_fail[0]),
    .bist_fail_b(bist_fail[1])
  );

  sram_2p_512x32 u_ram1 (
    .clk(clk),
    .collar_clk(collar_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_en(a_en[1]),
    .a_we(a_we[1]),
    .a_addr(a_addr[1]),
    .a_wdata(wr_data[31:0]),
    .a_rdata(a_rdata[1]),
    .b_en(b_en[1]),
    .b_we(b_we[1]),
    .b_addr(b_addr[1]),
    .b_wdata(wr_data[63:32]),
    .b_rdata(b_rdata[1]),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask_a(bist_mask[2]),
    .bist_mask_b(bist_mask[3]),
    .bist_fail_a(bist_fail[2]),
    .bist_fail_b(bist_fail[3])
  );

  // read return two cycles after the grant
  logic [1:0] mel_pending;
  logic [1:0] vlc_pending;
  logic [1:0] magsgn_pending;
  logic [1:0] mel_source;
  logic [1:0] vlc_source;
  logic [1:0] magsgn_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mel_pending <= 2'b00;
      vlc_pending <= 2'b00;
      magsgn_pending <= 2'b00;
      mel_source <= 2'b00;
      vlc_source <= 2'b00;
      magsgn_source <= 2'b00;
    end else begin
      mel_pending <= {mel_pending[0], mel_rd_gnt};
      vlc_pending <= {vlc_pending[0], vlc_rd_gnt};
      magsgn_pending <= {magsgn_pending[0], magsgn_rd_req && (|magsgn_hit)};
      mel_source <= {mel_source[0], mel_rd_buf};
      vlc_source <= {vlc_source[0], vlc_rd_buf};
      magsgn_source <= {magsgn_source[0], magsgn_rd_buf};
    end
  end

  assign mel_rd_valid = mel_pending[1];
  assign vlc_rd_valid = vlc_pending[1];
  assign magsgn_rd_valid = magsgn_pending[1];
  assign mel_rd_data = a_rdata[mel_source[1]];
  assign vlc_rd_data = a_rdata[vlc_source[1]];
  assign magsgn_rd_data = b_rdata[magsgn_source[1]];

endmodule
