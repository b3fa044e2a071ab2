`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 9;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int EXTRA_CYCLES = 16;
  localparam int MAX_LENGTH = 1 << 16;
  localparam int MAX_REPORTED = 20;

  // functional inputs stay unknown, so that only the scan path can move data
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = 'x;
  logic [7:0] s_axis_tkeep = 'x;
  logic s_axis_tlast = 1'bx;
  logic s_axis_tvalid = 1'bx;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [23:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'bx;
  logic reg_req = 1'bx;
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  // both domains shift on one clock
  initial begin
    #(SHIFT_PERIOD_NS / 2.0);
    forever begin
      clk = 1'b1;
      reg_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      clk = 1'b0;
      reg_clk = 1'b0;
      #(SHIFT_PERIOD_NS / 2.0);
    end
  end

  // chain table
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    string clock;
    int handle;
    int index;
    int length;
    int flipped;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "SCAN FAIL: cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %s %d %d\n", index, clock, length, flipped) != 4 || index != chain)
        $fatal(1, "SCAN FAIL: %s has no line for chain %0d", path, chain);
      if (length < 1 || length > MAX_LENGTH) $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length);
      lengths[chain] = length;
      inverted[chain] = flipped != 0;
      if (length > longest) longest = length;
    end
    $fclose(handle);
  endtask

  // one pseudo-random sequence for each chain
  bit pattern [CHAINS][];
  int unsigned state [CHAINS];

  function automatic bit next_bit(input int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][7];
  endfunction

  // failures
  int failures = 0;
  int compared [CHAINS];

  function automatic void fail(input string what);
    failures++;
    if (failures <= MAX_REPORTED) $display("SCAN FAIL at cycle %s", what);
  endfunction

  // the rising edge of cycle n takes bit n, which reaches scan_out after the chain length in cycles
  int cycles;
  int seed = 1;
  logic expected;

  initial begin
    read_chains();
    void'($value$plusargs("seed=%d", seed));
    cycles = 2 * longest + EXTRA_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1) + 32'(seed);
      pattern[chain] = new[cycles + 1];
      for (int n = 0; n <= cycles; n++) pattern[chain][n] = next_bit(chain);
      scan_in[chain] = pattern[chain][0];
      compared[chain] = 0;
    end

    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n + 1 < lengths[chain]) begin
          if (!$isunknown(scan_out[chain]))
            fail($sformatf("%0d: scan_out[%0d] is %b before the pattern can arrive, so the chain is shorter than %0d",
                           n, chain, scan_out[chain], lengths[chain]));
        end else begin
          expected = pattern[chain][n + 1 - lengths[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected)
            fail($sformatf("%0d: scan_out[%0d] is %b, expected %b", n, chain, scan_out[chain], expected));
        end
        scan_in[chain] = pattern[chain][n + 1];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits compared", chain, lengths[chain], compared[chain]);
    if (failures > 0) $fatal(1, "SCAN FAIL: %0d wrong bits in %0d shift cycles", failures, cycles);
    $display("SCAN PASS: %0d shift cycles at %0.1f ns", cycles, SHIFT_PERIOD_NS);
    $finish;
  end

endmodule
