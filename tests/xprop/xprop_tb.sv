`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_PERIOD_NS = 8.474;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam real RESET_PHASE_NS = 1.3;
  localparam int RESET_REG_CYCLES = 16;
  localparam int RUN_CYCLES = 4000;
  localparam int REG_TIMEOUT_CYCLES = 400;
  localparam int MAX_REPORTED = 5;

  localparam string CASE_FOLDER = "tests/cases/bench/lossless";
  localparam int COMPONENT_WORDS = 32;
  localparam int CASE_WORDS = 3 + 16 * COMPONENT_WORDS;
  localparam int INPUT_DEPTH = 1 << 14;
  localparam logic [31:0] CASE_MAGIC = 32'h4854_4A43;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_BLOCK_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_TILE_WIDTH = 16'h0020;
  localparam logic [15:0] ADDR_STEP = 16'h0040;
  localparam logic [31:0] ID_VALUE = 32'h4854_4A32;
  localparam logic [31:0] CONTROL_COMMIT = 32'h1;

  // ports, idle payloads are unknown on purpose
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic [63:0] s_axis_tdata = 'x;
  logic [7:0] s_axis_tkeep = 'x;
  logic s_axis_tlast = 1'bx;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [23:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 'x;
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

  // clocks
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // failures, the first few of each output
  localparam int READY = 0;
  localparam int VALID = 1;
  localparam int LAST = 2;
  localparam int ACK = 3;
  localparam int SCAN = 4;
  localparam int OTHER = 5;
  localparam int KINDS = 6;
  localparam string KIND_NAMES [KINDS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "reg_ack", "scan_out",
                                            "register reads"};
  int failures = 0;
  int kind_failures [KINDS] = '{default: 0};

  function automatic void fail(input int kind, input string what);
    failures++;
    kind_failures[kind]++;
    if (kind_failures[kind] <= MAX_REPORTED) $display("XPROP FAIL at %0t: %s", $realtime, what);
  endfunction

  // checks on the falling edge of each clock, where the outputs have settled
  bit main_reset_seen = 1'b0;
  bit port_reset_seen = 1'b0;
  bit released = 1'b0;
  longint main_checks = 0;
  longint port_checks = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      main_reset_seen = 1'b1;
      if (s_axis_tready !== 1'b0) fail(READY, $sformatf("s_axis_tready is %b while rst_n is low", s_axis_tready));
      if (m_axis_tvalid !== 1'b0) fail(VALID, $sformatf("m_axis_tvalid is %b while rst_n is low", m_axis_tvalid));
    end
    if (released) begin
      main_checks++;
      if ($isunknown(s_axis_tready)) fail(READY, $sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) fail(VALID, $sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) fail(LAST, $sformatf("m_axis_tlast is %b", m_axis_tlast));
      if ($isunknown(scan_out)) fail(SCAN, $sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      port_reset_seen = 1'b1;
      if (reg_ack !== 1'b0) fail(ACK, $sformatf("reg_ack is %b while reg_rst_n is low", reg_ack));
    end
    if (released) begin
      port_checks++;
      if ($isunknown(reg_ack)) fail(ACK, $sformatf("reg_ack is %b", reg_ack));
    end
  end

  // register port
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? data : 'x;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) begin
        fail(ACK, $sformatf("access to 0x%04h never acknowledged", addr));
        $fatal(1, "XPROP FAIL: register port stuck");
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    #1;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) begin
        fail(ACK, $sformatf("reg_ack of 0x%04h never fell", addr));
        $fatal(1, "XPROP FAIL: register port stuck");
      end
    end while (reg_ack !== 1'b0);
    #1;
  endtask

  task automatic reg_read_known(input logic [15:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 'x, value);
    if ($isunknown(value)) fail(OTHER, $sformatf("register 0x%04h reads 0x%08h", addr, value));
  endtask

  // one code-block packet of a bench case
  logic [31:0] case_words [CASE_WORDS];
  logic [75:0] input_beats [INPUT_DEPTH];

  task automatic send_packet();
    int index;
    int waited;
    index = 0;
    forever begin
      if ($isunknown(input_beats[index])) $fatal(1, "XPROP FAIL: %s/input.hex has no complete packet", CASE_FOLDER);
      @(posedge clk);
      #1;
      s_axis_tvalid = 1'b1;
      s_axis_tlast = input_beats[index][72];
      s_axis_tkeep = input_beats[index][71:64];
      s_axis_tdata = input_beats[index][63:0];
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > RUN_CYCLES) $fatal(1, "XPROP FAIL: beat %0d never taken", index);
      end while (s_axis_tready !== 1'b1);
      #1;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'bx;
      s_axis_tkeep = 'x;
      s_axis_tdata = 'x;
      if (input_beats[index][72]) break;
      index++;
    end
    $display("packet of %0d beats taken at %0t", index + 1, $realtime);
  endtask

  // sequence
  logic [31:0] value;
  logic [31:0] unused;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $readmemh({CASE_FOLDER, "/case.hex"}, case_words);
    $readmemh({CASE_FOLDER, "/input.hex"}, input_beats);
    if (case_words[0] !== CASE_MAGIC) $fatal(1, "XPROP FAIL: cannot read %s/case.hex", CASE_FOLDER);

    // both resets before the first clock edge, because cycles run from the unknown state can hide a missing reset
    #(RESET_PHASE_NS);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_REG_CYCLES * REG_PERIOD_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
    if (!main_reset_seen || !port_reset_seen) fail(OTHER, "a reset was never sampled");
    $display("resets released at %0t", $realtime);

    // access in the first reg_clk cycle, then the first parameter set of the case and its first packet
    reg_read_known(ADDR_ID, value);
    if (value !== ID_VALUE) fail(OTHER, $sformatf("ID reads 0x%08h", value));
    for (int i = 0; i < 4; i++) reg_access(1'b1, ADDR_TILE_WIDTH + 16'(4 * i), case_words[2 + i], unused);
    for (int b = 0; b < 16; b++) reg_access(1'b1, ADDR_STEP + 16'(4 * b), case_words[6 + b], unused);
    reg_access(1'b1, ADDR_CONTROL, CONTROL_COMMIT, unused);
    reg_read_known(ADDR_STATUS, value);
    if (value[1:0] !== 2'd1) fail(OTHER, $sformatf("STATUS reads 0x%08h after COMMIT", value));
    send_packet();

    // idle to the end of the run, then the counters
    wait (main_checks >= RUN_CYCLES - 200);
    reg_read_known(ADDR_STATUS, value);
    $display("STATUS 0x%08h", value);
    reg_read_known(ADDR_BLOCK_COUNT, value);
    $display("BLOCK_COUNT 0x%08h", value);
    wait (main_checks >= RUN_CYCLES);

    $display("checked %0d clk cycles and %0d reg_clk cycles after release", main_checks, port_checks);
    for (int kind = 0; kind < KINDS; kind++)
      if (kind_failures[kind] > 0) $display("XPROP FAIL: %0d failed checks of %s", kind_failures[kind], KIND_NAMES[kind]);
    if (failures > 0) $fatal(1, "XPROP FAIL: %0d failed checks", failures);
    $display("XPROP PASS");
    $finish;
  end

endmodule
