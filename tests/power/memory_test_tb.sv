`timescale 1ns / 1ps

module memory_test_tb;

  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam int RESET_REG_CYCLES = 16;
  localparam int REG_TIMEOUT_CYCLES = 400;

  // The window is the second background of phase A, 5,120 cycles in which the eight single-port macros and port
  // A of both segment macros are accessed every cycle. Its first access reaches the macros 5,125 cycles after the
  // write cycle of the start, and at 7.692 ns that cycle lies 22 cycles before the write's handshake ends here,
  // so the window opens 5,103 cycles after the handshake. At another period it can be a cycle or two off.
  localparam int WINDOW_OFFSET_CYCLES = 5103;
  localparam int WINDOW_CYCLES = 5120;
  localparam int TEST_CYCLES = 20488;
  // status read inside the window, acknowledged before it closes
  localparam int POLL_LEAD_CYCLES = 160;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_MBIST_CONTROL = 16'h00C0;
  localparam logic [15:0] ADDR_MBIST_STATUS = 16'h00C4;
  localparam logic [15:0] ADDR_MBIST_FAIL = 16'h00C8;
  localparam logic [31:0] ID_VALUE = 32'h4854_4A32;
  localparam logic [31:0] START_NO_MASK = 32'h0000_0001;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0001;

  real clk_period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [23:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  htj2k_decoder dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      $fatal(1, "memory_test_tb: no +period_ns given");
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  int failures = 0;

  task automatic fail(input string reason);
    $display("MEMORY TEST FAIL: %s", reason);
    failures++;
  endtask

  // four-phase access, started just after a reg_clk edge
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("access to 0x%04h never acknowledged", addr));
        $finish;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    #1 reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    reg_access(1'b0, addr, '0, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, value,
                     expected, mask));
  endtask

  // cycles of clk from the end of the start's handshake
  int cycle = 0;
  bit counting = 1'b0;

  always @(posedge clk) begin
    if (counting) cycle++;
  end

  // ingest stays idle and nothing leaves the block while the test runs
  bit in_window = 1'b0;

  always @(posedge clk) begin
    if (in_window && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("s_axis_tready %b and m_axis_tvalid %b in window cycle %0d", s_axis_tready, m_axis_tvalid,
                     cycle));
    end
  end

  string vcd_file;
  real window_start;
  real window_end;
  int poll_cycle;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "memory_test.vcd";

    // both resets together, then the register port
    #(RESET_REG_CYCLES * REG_PERIOD_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "after reset");
    expect_register(ADDR_STATUS, 32'h0, 32'h7, "after reset");
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "after reset");

    // start without a mask, as production test does
    reg_write_word(ADDR_MBIST_CONTROL, START_NO_MASK);
    counting = 1'b1;
    expect_register(ADDR_MBIST_STATUS, STATUS_RUNNING, 32'hFFFF_FFFF, "after the start");
    expect_register(ADDR_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, "after the start");

    // The window starts 1 ns after a clk edge, so that it holds exactly two edges of clk per cycle.
    if (cycle >= WINDOW_OFFSET_CYCLES) fail($sformatf("the start was checked only at cycle %0d", cycle));
    while (cycle < WINDOW_OFFSET_CYCLES) @(posedge clk);
    #1;
    window_start = $realtime;
    in_window = 1'b1;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);

    // a status poll late in the window shows the test still running, so it ran through all of the window
    while (cycle < WINDOW_OFFSET_CYCLES + WINDOW_CYCLES - POLL_LEAD_CYCLES) @(posedge clk);
    expect_register(ADDR_MBIST_STATUS, STATUS_RUNNING, 32'hFFFF_FFFF, "late in the window");
    poll_cycle = cycle;
    if (poll_cycle >= WINDOW_OFFSET_CYCLES + WINDOW_CYCLES)
      fail($sformatf("the status poll ended at cycle %0d, after the window", poll_cycle));

    while (cycle < WINDOW_OFFSET_CYCLES + WINDOW_CYCLES) @(posedge clk);
    #1;
    window_end = $realtime;
    in_window = 1'b0;
    if (WINDOW_OFFSET_CYCLES + WINDOW_CYCLES >= TEST_CYCLES) fail("the window reaches past the end of a test");
    $display("window %.3f ns to %.3f ns, %0d cycles of clk, %.3f ns long, cycles %0d to %0d after the start",
             window_start, window_end, WINDOW_CYCLES, window_end - window_start, WINDOW_OFFSET_CYCLES,
             WINDOW_OFFSET_CYCLES + WINDOW_CYCLES);
    $display("running at cycle %0d of the window", poll_cycle - WINDOW_OFFSET_CYCLES);
    if (failures == 0) $display("MEMORY TEST PASS");
    $finish;
  end

endmodule
