`timescale 1ns / 1ps

`define SCHEDULER dut.u_inverse_wavelet.u_wavelet_scheduler

module latency_tb;

  localparam string CASE_FOLDER = "tests/cases/latency/";
  localparam int CASE_WORDS = 3 + 16 * 32;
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

  // unit of every store read, registered as the scheduler registers the read itself
  longint cycle = 0;
  logic read_tagged = 1'b0;
  int read_level;
  int read_step;
  int read_group;
  logic scheduler_busy = 1'b0;
  int read_component = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_tagged <= `SCHEDULER.read_valid && `SCHEDULER.read_issued && !`SCHEDULER.read_ram;
    read_level <= int'(`SCHEDULER.read_ram_unit.level);
    read_step <= int'(`SCHEDULER.read_ram_unit.step);
    read_group <= int'($signed(`SCHEDULER.read_ram_unit.group));
    scheduler_busy <= `SCHEDULER.busy;
    if (`SCHEDULER.busy && !scheduler_busy) read_component <= read_component + 1;
  end

  // a unit is keyed by its tile-component, level-1 step and absolute column group
  function automatic int unit_key(input int component, input int step, input int group);
    return (component << 24) | ((step & 'h7FF) << 13) | (group & 'h1FFF);
  endfunction

  // per unit: the level-1 macros it read (HL, LH, HH) and the cycle of its last read
  int unit_macros [int];
  longint unit_last_read [int];

  always @(posedge clk) begin
    int macro;
    int address;
    int relative;
    int word;
    int wanted;
    int key;
    if (rst_n && dut.u_stripe_store.st_rd_valid !== read_tagged)
      fail($sformatf("cycle %0d: the store read and the unit that the scheduler read for differ", cycle));
    if (dut.u_stripe_store.st_rd_valid) begin
      macro = int'(dut.u_stripe_store.st_rd_macro);
      address = int'(dut.u_stripe_store.st_rd_addr);
      if ((macro < 3) != (read_level == 1))
        fail($sformatf("cycle %0d: read of macro %0d for a unit of level %0d", cycle, macro, read_level));
      if (read_level == 1) begin
        // one word serves both pairs, and the last group lifts the mirror of the word before
        relative = read_group - field(read_component, 2) / 4;
        word = relative == field(read_component, 0) / 4 - 1 ? relative / 2 : (relative + 1) / 2;
        wanted = (read_step / 4 % 2) * 256 + (read_step % 4) * 64 + word;
        if (address != wanted)
          fail($sformatf("cycle %0d: macro %0d word %0d read for step %0d, group %0d, which needs word %0d",
                         cycle, macro, address, read_step, read_group, wanted));
        key = unit_key(read_component, read_step, read_group);
        if (!unit_macros.exists(key)) unit_macros[key] = 0;
        if (unit_macros[key][macro])
          fail($sformatf("cycle %0d: step %0d, group %0d reads macro %0d twice", cycle, read_step, read_group,
                         macro));
        unit_macros[key][macro] = 1'b1;
        unit_last_read[key] = cycle;
      end
    end
  end

  // classes: 0 every beat, 1 groups before the last of a line above the last step, 2 last group of a line,
  // 3 last step before the flush
  localparam int CLASSES = 4;
  localparam string CLASS_NAME [CLASSES] = '{"", "_inner", "_last_group", "_last_step"};
  localparam string CLASS_TEXT [CLASSES] = '{"every beat", "groups before the last", "last group of a line",
                                             "last step before the flush"};
  localparam int COMPONENTS = 16;

  int component = -1;
  int width;
  int height;
  int x0;
  int worst [COMPONENTS + 1][CLASSES];
  int worst_line [COMPONENTS + 1][CLASSES];
  int worst_column [COMPONENTS + 1][CLASSES];
  int worst_component [COMPONENTS + 1][CLASSES];
  int measured [COMPONENTS + 1][CLASSES];
  int flush_beats [COMPONENTS + 1];
  int beats [COMPONENTS + 1];
  int over = 0;
  int wrong_samples = 0;
  int components_done = 0;

  task automatic record(input int scope, input int which, input int latency, input int line, input int column);
    measured[scope][which]++;
    if (latency > worst[scope][which]) begin
      worst[scope][which] = latency;
      worst_line[scope][which] = line;
      worst_column[scope][which] = column;
      worst_component[scope][which] = component;
    end
  endtask

  task automatic note(input int which, input int latency, input int line, input int column);
    record(component, which, latency, line, column);
    record(COMPONENTS, which, latency, line, column);
  endtask

  always @(posedge clk) begin
    int line;
    int column;
    int group;
    int step;
    int key;
    int needs;
    int latency;
    int rows_low;
    logic [39:0] expected;
    if (rst_n && m_axis_tvalid) begin
      if (component < 0) begin
        component = components_done;
        width = field(component, 0);
        height = field(component, 1);
        x0 = field(component, 2);
      end
      line = int'(m_axis_tuser[23:12]);
      column = int'(m_axis_tuser[11:0]);
      expected = expected_beats[field(component, 22) + line * (width / 4) + (column - x0) / 4];
      for (int lane = 0; lane < 4; lane++)
        if (m_axis_tdata[16 * lane +: 10] !== expected[10 * lane +: 10]) wrong_samples++;
      beats[component]++;

      // step m emits lines 2m - 4 and 2m - 3, and its L row needs HL, its H row LH and HH
      group = column / 4;
      step = line / 2 + 2;
      key = unit_key(component, step, group);
      rows_low = (height + 1) / 2;
      needs = step >= rows_low ? 0 : (step < height / 2 ? 7 : 1);
      if (needs == 0) begin
        if (unit_macros.exists(key))
          fail($sformatf("line %0d, column %0d: its flush step %0d read the store", line, column, step));
        flush_beats[component]++;
      end else if (!unit_macros.exists(key)) begin
        fail($sformatf("line %0d, column %0d: no store read of its own unit (step %0d, group %0d) was seen", line,
                       column, step, group));
      end else if (unit_macros[key] != needs) begin
        fail($sformatf("line %0d, column %0d: its unit read macros %03b, its rows need %03b", line, column,
                       unit_macros[key][2:0], 3'(needs)));
      end else begin
        // the beat became visible after the previous edge, which loaded it
        latency = int'(cycle - 1 - unit_last_read[key]);
        if (latency > threshold) begin
          over++;
          if (over <= 20)
            $display("line %0d, column %0d of component %0d: %0d cycles from the read at cycle %0d to the load",
                     line, column, component, latency, unit_last_read[key]);
        end
        note(0, latency, line, column);
        if (group == (x0 + width) / 4 - 1) note(2, latency, line, column);
        if (step == rows_low - 1) note(3, latency, line, column);
        if (group != (x0 + width) / 4 - 1 && step != rows_low - 1) note(1, latency, line, column);
      end

      if (m_axis_tlast) begin
        components_done++;
        component = -1;
      end
    end
  end

  task automatic report(input int scope, input string prefix, input logic figure);
    for (int which = 0; which < CLASSES; which++) begin
      if (figure)
        $display("%s%s %0d (line %0d, column %0d, component %0d, %0d beats)", prefix, CLASS_NAME[which],
                 worst[scope][which], worst_line[scope][which], worst_column[scope][which],
                 worst_component[scope][which], measured[scope][which]);
      else
        $display("%s%s: %0d cycles (line %0d, column %0d, %0d beats)", prefix, CLASS_TEXT[which],
                 worst[scope][which], worst_line[scope][which], worst_column[scope][which], measured[scope][which]);
    end
  endtask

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
    for (int scope = 0; scope <= COMPONENTS; scope++)
      for (int which = 0; which < CLASSES; which++) worst[scope][which] = -1;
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

    for (int c = 0; c < int'(case_words[1]); c++) begin
      $display("component %0d, %0d x %0d at x0 %0d: %0d beats measured, %0d beats of flush steps", c, field(c, 0),
               field(c, 1), field(c, 2), measured[c][0], flush_beats[c]);
      report(c, "  ", 1'b0);
    end
    $display("%0d beats measured, %0d beats of flush steps, which read no level-1 row", measured[COMPONENTS][0],
             flush_beats.sum());
    report(COMPONENTS, "FIGURE latency_worst_cycles", 1'b1);
    if (over != 0)
      fail($sformatf("%0d beats take more than %0d cycles after the last store read of their own unit, worst %0d",
                     over, threshold, worst[COMPONENTS][0]));
    if (wrong_samples != 0) fail($sformatf("%0d samples differ from the model", wrong_samples));
    for (int c = 0; c < int'(case_words[1]); c++) begin
      if (beats[c] != field(c, 0) * field(c, 1) / 4)
        fail($sformatf("component %0d sent %0d beats instead of %0d", c, beats[c], field(c, 0) * field(c, 1) / 4));
      for (int which = 0; which < CLASSES; which++)
        if (measured[c][which] == 0) fail($sformatf("component %0d measured no beat of the %s", c, CLASS_TEXT[which]));
    end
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
