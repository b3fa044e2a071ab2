`timescale 1ns / 1ps

module latency_tb;

  localparam string CASE_FOLDER = "tests/cases/latency/";
  localparam int CASE_WORDS = 3 + 16 * 32;
  localparam int WORDS_PER_MACRO = 512;
  localparam logic [31:0] CASE_MAGIC = 32'h4854_4A43;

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
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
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
    .m_axis_tready(1'b1),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  real period_ns = 8.474;
  int threshold = 26;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.474;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #10.0 reg_clk = ~reg_clk;
  end

  logic [31:0] case_words [0:CASE_WORDS-1];
  logic [72:0] input_beats [0:(1 << 16) - 1];
  logic [39:0] expected_beats [0:(1 << 16) - 1];

  function automatic int field(input int component, input int index);
    return int'(case_words[2 + component * 32 + index]);
  endfunction

  task automatic fail(input string reason);
    $display("LATENCY FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // last cycle at which each level-1 stripe-store word was read
  longint cycle = 0;
  longint last_read [3][WORDS_PER_MACRO];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_stripe_store.st_rd_valid && dut.u_stripe_store.st_rd_macro < 3)
      last_read[dut.u_stripe_store.st_rd_macro][dut.u_stripe_store.st_rd_addr] <= cycle;
  end

  // level-1 rows of the subbands: HL1 gives the L rows, LH1 and HH1 the H rows
  int component = -1;
  int width;
  int height;
  int x0;
  int worst = -1;
  int worst_inner = -1;
  int worst_line;
  int worst_column;
  int measured = 0;
  int over = 0;
  int unmeasured = 0;
  int wrong_samples = 0;
  int components_done = 0;

  function automatic longint latest_read(input int macro, input int row, input int first, input int last,
                                         input int columns);
    longint latest;
    int address;
    latest = -1;
    if (first < 0) first = 0;
    if (last > columns - 1) last = columns - 1;
    for (int column = first; column <= last; column++) begin
      address = ((row / 4) % 2) * 256 + (row % 4) * 64 + column / 4;
      if (last_read[macro][address] > latest) latest = last_read[macro][address];
    end
    return latest;
  endfunction

  always @(posedge clk) begin
    int line;
    int group;
    int step;
    int columns;
    longint latest;
    longint high;
    longint load;
    logic [39:0] expected;
    if (rst_n && m_axis_tvalid) begin
      if (component < 0) begin
        component = components_done;
        width = field(component, 0);
        height = field(component, 1);
        x0 = field(component, 2);
      end
      line = int'(m_axis_tuser[23:12]);
      group = (int'(m_axis_tuser[11:0]) - x0) / 4;
      expected = expected_beats[field(component, 22) + line * (width / 4) + group];
      for (int lane = 0; lane < 4; lane++)
        if (m_axis_tdata[16 * lane +: 10] !== expected[10 * lane +: 10]) wrong_samples++;

      // the beat became visible after the previous edge, which loaded it
      load = cycle - 1;
      step = line / 2 + 2;
      columns = width / 2;
      // a 9/7 sample at frame column X needs row positions X-3 to X+4 of its level-1 row, so the beat of group g
      // needs relative columns 2g-2 to 2g+3 of HL1 and HH1 and 2g-1 to 2g+3 of LH1
      latest = -1;
      if (step < (height + 1) / 2) latest = latest_read(0, step, 2 * group - 2, 2 * group + 3, columns);
      if (step < height / 2) begin
        high = latest_read(1, step, 2 * group - 1, 2 * group + 3, columns);
        if (high > latest) latest = high;
        high = latest_read(2, step, 2 * group - 2, 2 * group + 3, columns);
        if (high > latest) latest = high;
      end
      if (step >= (height + 1) / 2) begin
        unmeasured++;
      end else if (latest < 0) begin
        fail($sformatf("line %0d, column group %0d: no stripe-store read of its words was seen", line, group));
      end else begin
        measured++;
        if (int'(load - latest) > threshold) begin
          over++;
          if (over <= 20)
            $display("line %0d, column %0d of component %0d: %0d cycles from the read at cycle %0d to the load at %0d",
                     line, x0 + 4 * group, component, load - latest, latest, load);
        end
        if (group < width / 4 - 1 && int'(load - latest) > worst_inner) worst_inner = int'(load - latest);
        if (int'(load - latest) > worst) begin
          worst = int'(load - latest);
          worst_line = line;
          worst_column = x0 + 4 * group;
        end
      end
      if (m_axis_tlast) begin
        components_done++;
        component = -1;
      end
    end
  end

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    @(posedge reg_clk);
    #1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    #1 reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  initial begin
    int taken;
    void'($value$plusargs("threshold=%d", threshold));
    for (int macro = 0; macro < 3; macro++)
      for (int address = 0; address < WORDS_PER_MACRO; address++) last_read[macro][address] = -1;
    case_words[0] = '0;
    $readmemh({CASE_FOLDER, "case.hex"}, case_words);
    $readmemh({CASE_FOLDER, "input.hex"}, input_beats);
    $readmemh({CASE_FOLDER, "expected.hex"}, expected_beats);
    if (case_words[0] !== CASE_MAGIC) fail("cannot read the latency case");
    #320;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    fork
      for (int c = 0; c < int'(case_words[1]); c++) begin
        for (int i = 0; i < 4; i++) reg_write_word(16'h0020 + 16'(4 * i), 32'(field(c, i)));
        for (int b = 0; b < 16; b++) reg_write_word(16'h0040 + 16'(4 * b), 32'(field(c, 4 + b)));
        reg_write_word(16'h0008, 32'h1);
        wait (components_done >= c);
      end
      for (int i = 0; i < field(int'(case_words[1]) - 1, 20) + field(int'(case_words[1]) - 1, 21); i++) begin
        s_axis_tdata <= input_beats[i][63:0];
        s_axis_tkeep <= input_beats[i][71:64];
        s_axis_tlast <= input_beats[i][72];
        s_axis_tvalid <= 1'b1;
        taken = accepted;
        wait (accepted != taken);
      end
    join
    wait (components_done == int'(case_words[1]));
    s_axis_tvalid <= 1'b0;

    $display("%0d beats measured, %0d beats of steps that read no level-1 row", measured, unmeasured);
    $display("FIGURE latency_worst_cycles %0d (line %0d, column %0d)", worst, worst_line, worst_column);
    $display("worst case away from the last column group: %0d cycles", worst_inner);
    if (wrong_samples != 0) fail($sformatf("%0d samples differ from the model", wrong_samples));
    if (measured == 0) fail("no beat was measured");
    if (worst > threshold) fail($sformatf("%0d beats take more than %0d cycles, worst %0d", over, threshold, worst));
    $display("LATENCY PASS");
    $finish(0);
  end

  int accepted = 0;
  always @(posedge clk) if (s_axis_tvalid && s_axis_tready) accepted <= accepted + 1;

  initial begin
    #5ms;
    fail("watchdog");
  end

endmodule
