module reg_crossing_tb;

  import htj2k_pkg::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic main_rst_n;
  logic reg_domain_rst_n;
  logic port_req;
  logic port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic port_done;
  logic [31:0] port_rdata;
  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  tile_set_t set_ingest;
  logic set_ingest_valid;
  tile_set_t set_wavelet;
  logic set_wavelet_valid;

  reset_sync u_main_reset_sync (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(main_rst_n));
  reset_sync u_reg_reset_sync (.clk(reg_clk), .rst_n(reg_rst_n), .test_mode(test_mode), .rst_sync_n(reg_domain_rst_n));

  reg_port u_reg_port (
    .reg_clk(reg_clk), .reg_rst_n(reg_domain_rst_n), .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .port_req(port_req), .port_write(port_write),
    .port_addr(port_addr), .port_wdata(port_wdata), .port_done(port_done), .port_rdata(port_rdata)
  );

  reg_bridge u_reg_bridge (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .clk(clk), .rst_n(rst_n), .main_rst_n(main_rst_n),
    .test_mode(test_mode), .port_req(port_req), .port_write(port_write), .port_addr(port_addr),
    .port_wdata(port_wdata), .port_done(port_done), .port_rdata(port_rdata), .access_valid(access_valid),
    .access_write(access_write), .access_addr(access_addr), .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  reg_file u_reg_file (
    .clk(clk), .rst_n(main_rst_n), .access_valid(access_valid), .access_write(access_write),
    .access_addr(access_addr), .access_wdata(access_wdata), .access_rdata(access_rdata), .set_ingest(set_ingest),
    .set_ingest_valid(set_ingest_valid), .set_ingest_done(1'b0), .set_wavelet(set_wavelet),
    .set_wavelet_valid(set_wavelet_valid), .set_release(1'b0), .error(2'b00), .block_done(1'b0),
    .line_done(1'b0), .busy(1'b0)
  );

  // clocks with a phase chosen per run
  realtime main_half = 4.237ns;
  realtime reg_half = 10ns;
  realtime reg_phase = 0ns;

  initial begin
    forever #(main_half) clk = ~clk;
  end

  initial begin
    #(reg_phase);
    forever #(reg_half) reg_clk = ~reg_clk;
  end

  int errors = 0;
  int checks = 0;
  int acks_in_main_reset = 0;
  int acks_in_reg_reset = 0;

  // random start flops are reset only at the first reg_clk edge, and reg_ack decodes them, so it is judged from the
  // second edge on
  bit armed = 1'b0;

  initial begin
    repeat (2) @(posedge reg_clk);
    armed = 1'b1;
  end

  // an acknowledge must not rise while the main reset is asserted, and must be low during the register reset
  always @(posedge reg_ack) begin
    if (armed && !rst_n) begin
      acks_in_main_reset++;
    end
  end

  always @(negedge reg_clk) begin
    if (armed && !reg_rst_n && reg_ack) begin
      acks_in_reg_reset++;
    end
  end

  initial begin
    #(2ms);
    $display("FAIL watchdog");
    $fatal(1);
  end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output logic done);
    int guard = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    done = 1'b0;
    while (!reg_ack && guard < 400) begin
      @(negedge reg_clk);
      guard++;
    end
    if (reg_ack) begin
      result = reg_rdata;
      done = 1'b1;
    end
    reg_req = 1'b0;
    guard = 0;
    while (reg_ack && guard < 400) begin
      @(negedge reg_clk);
      guard++;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] result;
    logic done;
    access(1'b0, address, 32'd0, result, done);
    checks++;
    if (!done || result !== value) begin
      errors++;
      if (errors < 20) begin
        $display("%s: read %h gave %h done %0d, expected %h", what, address, result, done, value);
      end
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] result;
    logic done;
    access(1'b1, address, value, result, done);
    checks++;
    if (!done) begin
      errors++;
      $display("write %h not acknowledged", address);
    end
  endtask

  // reset pulse of the minimum length, 16 reg_clk cycles, starting a given number of reg_clk cycles after reg_req
  task automatic transfer_with_reset(input int which, input int delay, input logic [31:0] value);
    logic [31:0] result;
    logic done;
    logic ack_seen_before_reset;
    int guard;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_TILE_X0;
    reg_wdata = value;
    ack_seen_before_reset = 1'b0;
    for (int i = 0; i < delay; i++) begin
      @(negedge reg_clk);
      if (reg_ack) begin
        ack_seen_before_reset = 1'b1;
      end
    end
    #(real'($urandom_range(0, 19)) * 1ns + 0.25ns);
    if (reg_ack) begin
      ack_seen_before_reset = 1'b1;
    end
    if (which != 1) rst_n = 1'b0;
    if (which != 0) reg_rst_n = 1'b0;
    repeat (16) @(posedge reg_clk);
    #(real'($urandom_range(0, 19)) * 1ns + 0.25ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    guard = 0;
    if (which == 0) begin
      // main reset alone: the held write completes after release
      while (!reg_ack && guard < 400) begin
        @(negedge reg_clk);
        guard++;
      end
      checks++;
      if (!reg_ack) begin
        errors++;
        $display("main reset at %0d: access never acknowledged", delay);
      end
      reg_req = 1'b0;
      while (reg_ack) @(negedge reg_clk);
      expect_read(ADDR_TILE_X0, ack_seen_before_reset ? 32'd0 : value & 32'hFFF, $sformatf("main reset at %0d", delay));
    end else begin
      // a register reset abandons the access; the port must work from the first cycle after release
      reg_req = 1'b0;
      @(posedge reg_clk);
      while (!reg_domain_rst_n) @(posedge reg_clk);
      @(negedge reg_clk);
      expect_read(ADDR_ID, DECODER_ID, $sformatf("first access after reset %0d at %0d", which, delay));
      write(ADDR_TILE_X0, value + 1);
      expect_read(ADDR_TILE_X0, (value + 1) & 32'hFFF, $sformatf("reset %0d at %0d", which, delay));
    end
  endtask

  initial begin
    realtime phase;
    if ($value$plusargs("phase=%d", checks)) begin
      phase = real'(checks) * 1ns;
      checks = 0;
    end else begin
      phase = 3ns;
    end
    reg_phase = phase;
    if ($test$plusargs("slow_main")) begin
      main_half = 20ns;
      reg_half = 8.5ns;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(400ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // normal traffic, the first access in the first cycle after release
    @(posedge reg_clk);
    while (!reg_domain_rst_n) @(posedge reg_clk);
    @(negedge reg_clk);
    expect_read(ADDR_ID, DECODER_ID, "id");
    write(ADDR_TILE_WIDTH, 32'd480);
    write(ADDR_TILE_HEIGHT, 32'd540);
    write(ADDR_STEP + 16'd8, 32'h1234);
    expect_read(ADDR_TILE_WIDTH, 32'd480, "width");
    expect_read(ADDR_STEP + 16'd8, 32'h1234, "step 2");
    expect_read(16'h0100, 32'd0, "unmapped");
    write(ADDR_CONTROL, 32'd1);
    expect_read(ADDR_STATUS, 32'd1, "one set");
    write(ADDR_CONTROL, 32'd1);
    write(ADDR_CONTROL, 32'd1);
    expect_read(ADDR_STATUS, 32'h12, "commit refused");
    write(ADDR_TILE_X0, 32'd16);
    expect_read(ADDR_STATUS, 32'h32, "write refused");
    write(ADDR_CONTROL, 32'd2);
    expect_read(ADDR_STATUS, 32'h02, "cleared");

    // each reset in each cycle of a transfer
    for (int which = 0; which < 3; which++) begin
      for (int delay = 0; delay < 14; delay++) begin
        transfer_with_reset(which, delay, 32'h100 + 32'(16 * delay + which));
      end
    end

    if (acks_in_main_reset != 0) begin
      errors++;
      $display("%0d acknowledges rose during the main reset", acks_in_main_reset);
    end
    if (acks_in_reg_reset != 0) begin
      errors++;
      $display("acknowledge high during the register reset %0d times", acks_in_reg_reset);
    end
    $display("reg_crossing phase %0.0f ns: %0d checks, %0d errors", phase / 1ns, checks, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule
