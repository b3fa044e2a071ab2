`timescale 1ns / 1ps

module top_tb;

  localparam int MAX_COMPONENTS = 16;
  localparam int COMPONENT_WORDS = 32;
  localparam int CASE_WORDS = 3 + MAX_COMPONENTS * COMPONENT_WORDS;
  localparam int INPUT_DEPTH = 1 << 17;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam logic [31:0] CASE_MAGIC = 32'h4854_4A43;
  localparam logic [31:0] CASE_END = 32'h454E_4421;

  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam int RESET_REG_CYCLES = 16;
  localparam int REG_TIMEOUT_CYCLES = 2000;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int MAX_REPORTED = 20;

  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_ERROR_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_BLOCK_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_LINE_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_TILE_WIDTH = 16'h0020;
  localparam logic [15:0] ADDR_STEP = 16'h0040;
  localparam logic [31:0] CONTROL_COMMIT = 32'h1;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 8.474;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.474;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // failures are counted, so that one run reports every kind before its verdict
  int failures = 0;
  int reported = 0;

  function automatic void fail(input string what);
    failures++;
    reported++;
    if (reported <= MAX_REPORTED) $display("TOP MISMATCH at cycle %0d: %s", cycle, what);
  endfunction

  task automatic stop(input string reason);
    $display("TOP FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // case data
  string case_folder = "";
  logic [31:0] case_words [0:CASE_WORDS-1];
  logic [72:0] input_beats [0:INPUT_DEPTH-1];
  logic [39:0] expected_beats [0:EXPECTED_DEPTH-1];
  int components = 0;

  function automatic int field(input int component, input int index);
    return int'(case_words[2 + component * COMPONENT_WORDS + index]);
  endfunction

  function automatic int tile_width(input int component);
    return field(component, 0);
  endfunction

  function automatic int tile_height(input int component);
    return field(component, 1);
  endfunction

  function automatic int tile_x0(input int component);
    return field(component, 2);
  endfunction

  function automatic int input_start(input int component);
    return field(component, 20);
  endfunction

  function automatic int input_end(input int component);
    return field(component, 20) + field(component, 21);
  endfunction

  function automatic int expected_start(input int component);
    return field(component, 22);
  endfunction

  function automatic int sum_field(input int index);
    int total = 0;
    for (int c = 0; c < components; c++) total += field(c, index);
    return total;
  endfunction

  task automatic load_case();
    logic [31:0] sum;
    if (!$value$plusargs("case=%s", case_folder)) stop("no case folder given (+case=FOLDER)");
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    $readmemh({case_folder, "/case.hex"}, case_words);
    if (case_words[0] !== CASE_MAGIC) stop({"cannot read ", case_folder, "/case.hex"});
    components = int'(case_words[1]);
    if (components < 1 || components > MAX_COMPONENTS) stop($sformatf("%0d tile-components in the case", components));
    if (case_words[2 + components * COMPONENT_WORDS] !== CASE_END) stop("case.hex is cut short");
    $readmemh({case_folder, "/input.hex"}, input_beats);
    $readmemh({case_folder, "/expected.hex"}, expected_beats);
    for (int c = 0; c < components; c++) begin
      sum = '0;
      for (int i = input_start(c); i < input_end(c); i++)
        sum += input_beats[i][31:0] + input_beats[i][63:32] + 32'(input_beats[i][72:64]);
      if (sum !== 32'(field(c, 28))) stop($sformatf("input.hex of component %0d has the wrong sum", c));
      sum = '0;
      for (int i = 0; i < tile_height(c) * tile_width(c) / 4; i++)
        sum += expected_beats[expected_start(c) + i][31:0] + 32'(expected_beats[expected_start(c) + i][39:32]);
      if (sum !== 32'(field(c, 27))) stop($sformatf("expected.hex of component %0d has the wrong sum", c));
    end
  endtask

  // gap placement: a packet by its index in the component, or the first packet of a subband stripe
  int gap_cycles = 0;
  int gap_component = 0;
  int gap_packet = -1;
  int gap_level = -1;
  int gap_orient = -1;
  int gap_stripe = -1;
  int gap_beat = -1;
  int gap_packet_found = -1;

  task automatic place_gap();
    int beat;
    int packet;
    logic [63:0] header;
    void'($value$plusargs("gap=%d", gap_cycles));
    void'($value$plusargs("gap_component=%d", gap_component));
    void'($value$plusargs("gap_packet=%d", gap_packet));
    void'($value$plusargs("gap_level=%d", gap_level));
    void'($value$plusargs("gap_orient=%d", gap_orient));
    void'($value$plusargs("gap_stripe=%d", gap_stripe));
    if (gap_cycles <= 0) return;
    if (gap_component < 0 || gap_component >= components)
      stop($sformatf("no component %0d for the gap", gap_component));
    if (gap_packet < 0 && (gap_level < 0 || gap_orient < 0 || gap_stripe < 0))
      stop("a gap needs +gap_packet=K or +gap_level, +gap_orient and +gap_stripe");
    beat = input_start(gap_component);
    packet = 0;
    while (beat < input_end(gap_component)) begin
      header = input_beats[beat][63:0];
      if (gap_packet >= 0 ? packet == gap_packet
                          : int'(header[2:0]) == gap_level && int'(header[4:3]) == gap_orient &&
                            int'(header[15:8]) == gap_stripe) begin
        gap_beat = beat;
        gap_packet_found = packet;
        break;
      end
      while (beat < input_end(gap_component) && !input_beats[beat][72]) beat++;
      beat++;
      packet++;
    end
    if (gap_beat < 0) stop("the packet named for the gap is not in the component");
    header = input_beats[gap_beat][63:0];
    $display("gap: %0d cycles before packet %0d of component %0d, input beat %0d", gap_cycles, gap_packet_found,
             gap_component, gap_beat);
    $display("gap: the packet holds level %0d, orientation %0d, stripe %0d, column %0d", header[2:0], header[4:3],
             header[15:8], header[18:16]);
  endtask

  // register port
  task automatic reg_transfer(input logic write, input logic [15:0] addr, input logic [31:0] data,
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
      if (++waited > REG_TIMEOUT_CYCLES) stop($sformatf("register access to 0x%04h never acknowledged", addr));
    end while (!reg_ack);
    rdata = reg_rdata;
    #1 reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > REG_TIMEOUT_CYCLES) stop($sformatf("reg_ack of 0x%04h never fell", addr));
    end while (reg_ack);
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] data);
    reg_transfer(1'b0, addr, '0, data);
  endtask

  task automatic expect_register(input logic [15:0] addr, input int expected, input string name);
    logic [31:0] value;
    reg_read_word(addr, value);
    $display("%s %0d (expected %0d)", name, value, expected);
    if (value !== 32'(expected)) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic program_set(input int component);
    for (int i = 0; i < 4; i++) reg_write_word(ADDR_TILE_WIDTH + 16'(4 * i), 32'(field(component, i)));
    for (int b = 0; b < 16; b++) reg_write_word(ADDR_STEP + 16'(4 * b), 32'(field(component, 4 + b)));
    reg_write_word(ADDR_CONTROL, CONTROL_COMMIT);
  endtask

  // codestream source
  int source_index = -1;
  int accepted = 0;
  longint first_accept_cycle = -1;
  longint gap_start_cycle = -1;
  longint gap_offer_cycle = -1;
  longint gap_accept_cycle = -1;

  // a process resumed by a clock edge sees the flops after that edge, so transfers are counted here
  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      if (first_accept_cycle < 0) first_accept_cycle <= cycle;
      if (source_index == gap_beat) gap_accept_cycle <= cycle;
      accepted <= accepted + 1;
    end
    if (rst_n && s_axis_tvalid && source_index == gap_beat && gap_offer_cycle < 0) gap_offer_cycle <= cycle;
  end

  task automatic stream_all();
    int taken;
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    for (int i = input_start(0); i < input_end(components - 1); i++) begin
      if (i == gap_beat) begin
        s_axis_tvalid = 1'b0;
        gap_start_cycle = cycle;
        repeat (gap_cycles) @(posedge clk);
        #(DRIVE_DELAY_NS);
      end
      source_index = i;
      s_axis_tdata = input_beats[i][63:0];
      s_axis_tkeep = input_beats[i][71:64];
      s_axis_tlast = input_beats[i][72];
      s_axis_tvalid = 1'b1;
      taken = accepted;
      wait (accepted != taken);
      #(DRIVE_DELAY_NS);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    source_index = -1;
  endtask

  // sample sink
  int sink_component = 0;
  int sink_pass = 0;
  int sink_group = 0;
  int sink_line = 0;
  int sink_first_line = 0;
  int sink_last_line = 0;
  int sink_beats = 0;
  int components_done = 0;
  int wrong_samples [MAX_COMPONENTS];
  int wrong_first_line [MAX_COMPONENTS];
  int wrong_last_line [MAX_COMPONENTS];
  longint first_beat_cycle [MAX_COMPONENTS];
  longint last_beat_cycle [MAX_COMPONENTS];

  function automatic void pass_lines(input int height, input int pass, output int first, output int last);
    first = pass == 0 ? 0 : 8 * pass - 4;
    last = 8 * pass + 3 < height - 1 ? 8 * pass + 3 : height - 1;
  endfunction

  function automatic void sink_advance();
    sink_beats++;
    if (sink_line < sink_last_line) begin
      sink_line++;
    end else if (sink_group < tile_width(sink_component) / 4 - 1) begin
      sink_group++;
      sink_line = sink_first_line;
    end else begin
      sink_group = 0;
      sink_pass++;
      pass_lines(tile_height(sink_component), sink_pass, sink_first_line, sink_last_line);
      sink_line = sink_first_line;
    end
  endfunction

  function automatic void check_beat();
    int c;
    int y;
    int x;
    int total;
    logic [39:0] expected;
    bit last;
    y = int'(m_axis_tuser[23:12]);
    x = int'(m_axis_tuser[11:0]);
    if (sink_component >= components) begin
      fail($sformatf("beat (y %0d, x %0d) after the last tile-component", y, x));
      return;
    end
    c = sink_component;
    if (sink_beats == 0) first_beat_cycle[c] = cycle;
    last_beat_cycle[c] = cycle;
    total = tile_width(c) * tile_height(c) / 4;
    if (y != sink_line || x != tile_x0(c) + 4 * sink_group) begin
      fail($sformatf("component %0d beat %0d: tuser (y %0d, x %0d), the beat order gives (y %0d, x %0d)", c,
                     sink_beats, y, x, sink_line, tile_x0(c) + 4 * sink_group));
    end else begin
      expected = expected_beats[expected_start(c) + y * (tile_width(c) / 4) + sink_group];
      for (int lane = 0; lane < 4; lane++) begin
        if (m_axis_tdata[16 * lane +: 16] !== {6'b0, expected[10 * lane +: 10]}) begin
          if (wrong_samples[c] == 0 || y < wrong_first_line[c]) wrong_first_line[c] = y;
          if (wrong_samples[c] == 0 || y > wrong_last_line[c]) wrong_last_line[c] = y;
          wrong_samples[c]++;
          fail($sformatf("component %0d (y %0d, x %0d) lane %0d: 0x%03h, expected 0x%03h", c, y, x, lane,
                         m_axis_tdata[16 * lane +: 16], expected[10 * lane +: 10]));
        end
      end
    end
    last = sink_beats == total - 1;
    if (m_axis_tlast !== last)
      fail($sformatf("component %0d beat %0d: tlast %0b, expected %0b", c, sink_beats, m_axis_tlast, last));
    sink_advance();
    if (last) begin
      components_done++;
      sink_component++;
      sink_pass = 0;
      sink_group = 0;
      sink_beats = 0;
      if (sink_component < components) begin
        pass_lines(tile_height(sink_component), 0, sink_first_line, sink_last_line);
        sink_line = sink_first_line;
      end
    end
  endfunction

  // output handshake
  bit held_valid = 1'b0;
  logic [88:0] held_beat;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)) stop("m_axis_tvalid or s_axis_tready is unknown");
      if (held_valid && (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== held_beat))
        fail("an output beat changed or was withdrawn before it transferred");
      if (m_axis_tvalid && m_axis_tready) check_beat();
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_beat <= {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    end
  end

  // watchdog
  longint cycle_limit = 2_000_000;

  always @(posedge clk) begin
    if (cycle > cycle_limit)
      stop($sformatf("tile-component %0d did not complete: %0d of its beats after %0d cycles, input beat %0d",
                     sink_component, sink_beats, cycle, source_index));
  end

  initial begin
    longint samples;
    logic [31:0] status;
    int polls;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    load_case();
    place_gap();
    for (int c = 0; c < components; c++) begin
      wrong_samples[c] = 0;
      first_beat_cycle[c] = -1;
    end
    pass_lines(tile_height(0), 0, sink_first_line, sink_last_line);
    sink_line = sink_first_line;

    // both resets, 16 reg_clk cycles
    #(RESET_REG_CYCLES * REG_PERIOD_NS + 2.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // a set is programmed once at most one other is held
    fork
      for (int c = 0; c < components; c++) begin
        wait (components_done >= c - 1);
        program_set(c);
        if (c == 0) begin
          fork
            stream_all();
          join_none
        end
      end
    join
    wait (components_done == components);
    wait fork;
    repeat (200) @(posedge clk);

    // counters and status once idle
    polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      polls++;
    end while ((status[1:0] != 0 || status[2]) && polls < 50);
    if (status !== {28'b0, sum_field(23) != 0, 3'b0})
      fail($sformatf("STATUS reads 0x%08h when idle, expected 0x%08h", status, {28'b0, sum_field(23) != 0, 3'b0}));
    expect_register(ADDR_ERROR_COUNT, sum_field(23), "ERROR_COUNT");
    expect_register(ADDR_BLOCK_COUNT, sum_field(24), "BLOCK_COUNT");
    expect_register(ADDR_LINE_COUNT, sum_field(1), "LINE_COUNT");

    // results
    if (gap_beat >= 0)
      $display("gap: s_axis_tvalid low from cycle %0d, header offered at cycle %0d, taken at cycle %0d",
               gap_start_cycle, gap_offer_cycle, gap_accept_cycle);
    samples = 0;
    for (int c = 0; c < components; c++) begin
      samples += longint'(tile_width(c)) * tile_height(c);
      $display("component %0d, %0d x %0d at x0 %0d: output beats from cycle %0d to %0d", c, tile_width(c),
               tile_height(c), tile_x0(c), first_beat_cycle[c], last_beat_cycle[c]);
      if (wrong_samples[c] != 0)
        $display("component %0d: %0d wrong samples of %0d, lines %0d to %0d", c, wrong_samples[c],
                 tile_width(c) * tile_height(c), wrong_first_line[c], wrong_last_line[c]);
      else
        $display("component %0d: every sample matches", c);
    end
    $display("input beats taken from cycle %0d", first_accept_cycle);
    $display("FIGURE output_samples_per_cycle %.4f",
             real'(samples) / real'(last_beat_cycle[components - 1] - first_accept_cycle + 1));
    if (failures != 0) stop($sformatf("%0d mismatches", failures));
    $display("TOP PASS");
    $finish(0);
  end

endmodule
