`timescale 1ns / 1ps

module idle_tb;

  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam int RESET_REG_CYCLES = 16;
  localparam int REG_TIMEOUT_CYCLES = 400;
  localparam int SETTLE_CYCLES = 256;
  localparam int WINDOW_CYCLES = 1200;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_TILE_WIDTH = 16'h0020;
  localparam logic [15:0] ADDR_TILE_HEIGHT = 16'h0024;
  localparam logic [15:0] ADDR_TILE_X0 = 16'h0028;
  localparam logic [15:0] ADDR_TILE_MODE = 16'h002C;
  localparam logic [15:0] ADDR_STEP = 16'h0040;
  localparam logic [31:0] ID_VALUE = 32'h4854_4A32;
  localparam logic [31:0] CONTROL_COMMIT = 32'h1;

  // luma tile-component of a 1080i field, 9/7, step values of the workload case
  localparam logic [31:0] TILE_WIDTH = 480;
  localparam logic [31:0] TILE_HEIGHT = 540;
  localparam logic [31:0] TILE_X0 = 0;
  localparam logic [31:0] TILE_MODE = 0;
  localparam logic [15:0] STEPS [16] = '{
    16'h2000, 16'h2000, 16'h1D9B, 16'h16A1, 16'h16A1, 16'h14EF, 16'h1000, 16'h1000,
    16'h0ECD, 16'h0B50, 16'h0B50, 16'h0A77, 16'h0800, 16'h0800, 16'h0767, 16'h0890
  };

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

  // the period of the grade that is measured, which the power run's constraints give too
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      $fatal(1, "idle_tb: no +period_ns given");
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  int failures = 0;

  task automatic fail(input string reason);
    $display("IDLE FAIL: %s", reason);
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

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_access(1'b0, addr, '0, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, value, expected, mask));
  endtask

  string vcd_file;
  real window_start;
  real window_end;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "idle.vcd";

    // both resets together, then the register port
    #(RESET_REG_CYCLES * REG_PERIOD_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // a tile set as software writes it, committed
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_write_word(ADDR_TILE_WIDTH, TILE_WIDTH);
    reg_write_word(ADDR_TILE_HEIGHT, TILE_HEIGHT);
    reg_write_word(ADDR_TILE_X0, TILE_X0);
    reg_write_word(ADDR_TILE_MODE, TILE_MODE);
    for (int b = 0; b < 16; b++) reg_write_word(ADDR_STEP + 16'(4 * b), 32'(STEPS[b]));
    expect_register(ADDR_TILE_HEIGHT, TILE_HEIGHT, 32'hFFFF_FFFF);
    reg_write_word(ADDR_CONTROL, CONTROL_COMMIT);

    // one set committed and no error flag, busy left free because ingest holds the set
    expect_register(ADDR_STATUS, 32'h1, 32'h3B);

    // The window starts 1 ns after a clk edge, so that it holds exactly two edges of clk per cycle.
    repeat (SETTLE_CYCLES) @(posedge clk);
    #1;
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    #(WINDOW_CYCLES * clk_period_ns);
    window_end = $realtime;
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low at the end of the window");
    $display("window %.3f ns to %.3f ns, %0d cycles of clk, %.3f ns long", window_start, window_end, WINDOW_CYCLES,
             window_end - window_start);
    if (failures == 0) $display("IDLE PASS");
    $finish;
  end

endmodule
