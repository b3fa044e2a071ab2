`timescale 1ns / 1ps

module capture_tb;

  localparam int CHAINS = 9;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int MAX_LENGTH = 1 << 16;

  // functional inputs are unknown in shift and take random values for the capture cycle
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

  // both domains shift and capture on one clock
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
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "CAPTURE FAIL: no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "CAPTURE FAIL: cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %s %d %d\n", index, clock, length, flipped) != 4 || index != chain)
        $fatal(1, "CAPTURE FAIL: %s has no line for chain %0d", path, chain);
      if (length < 1 || length > MAX_LENGTH) $fatal(1, "CAPTURE FAIL: chain %0d has length %0d", chain, length);
      lengths[chain] = length;
      inverted[chain] = flipped != 0;
      if (length > longest) longest = length;
    end
    $fclose(handle);
  endtask

  // one pseudo-random sequence for each chain and one for the functional inputs, independent of the netlist
  int unsigned state [CHAINS + 1];

  function automatic bit next_bit(input int stream);
    state[stream] = state[stream] ^ (state[stream] << 13);
    state[stream] = state[stream] ^ (state[stream] >> 17);
    state[stream] = state[stream] ^ (state[stream] << 5);
    return state[stream][7];
  endfunction

  function automatic logic [63:0] next_word(input int width);
    logic [63:0] word = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) word[bit_index] = next_bit(CHAINS);
    return word;
  endfunction

  task automatic drive_inputs();
    s_axis_tdata = next_word(64);
    s_axis_tkeep = 8'(next_word(8));
    s_axis_tlast = next_bit(CHAINS);
    s_axis_tvalid = next_bit(CHAINS);
    m_axis_tready = next_bit(CHAINS);
    reg_req = next_bit(CHAINS);
    reg_write = next_bit(CHAINS);
    reg_addr = 16'(next_word(16));
    reg_wdata = 32'(next_word(32));
  endtask

  task automatic release_inputs();
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tvalid = 1'bx;
    m_axis_tready = 1'bx;
    reg_req = 1'bx;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // each load shifts the longest chain's length, and the unload of one capture overlaps the next load
  int patterns = 8;
  int seed = 1;
  int handle;
  int known = 0;
  int unknown = 0;
  string path;
  string responses [CHAINS];
  logic value;

  initial begin
    read_chains();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    if (patterns < 1) $fatal(1, "CAPTURE FAIL: %0d patterns", patterns);
    if (!$value$plusargs("responses=%s", path)) $fatal(1, "CAPTURE FAIL: no +responses=FILE");
    handle = $fopen(path, "w");
    if (handle == 0) $fatal(1, "CAPTURE FAIL: cannot write %s", path);
    for (int stream = 0; stream <= CHAINS; stream++) state[stream] = 32'h9E37_79B9 * (stream + 1) + 32'(seed);

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) responses[chain] = "";

      // unload the last capture while the next pattern goes in
      for (int n = 0; n < longest; n++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (pattern > 0 && n < lengths[chain]) begin
            value = scan_out[chain] ^ inverted[chain];
            if ($isunknown(value)) begin
              responses[chain] = {responses[chain], "x"};
              unknown++;
            end else begin
              responses[chain] = {responses[chain], value ? "1" : "0"};
              known++;
            end
          end
          scan_in[chain] = pattern < patterns ? next_bit(chain) : 1'b0;
        end
        @(posedge clk);
        @(negedge clk);
      end
      if (pattern > 0)
        for (int chain = 0; chain < CHAINS; chain++)
          $fdisplay(handle, "%0d %0d %s", pattern - 1, chain, responses[chain]);

      // one capture edge on both clocks, with the clock gates following their enables
      if (pattern < patterns) begin
        scan_en = 1'b0;
        drive_inputs();
        @(posedge clk);
        @(negedge clk);
        scan_en = 1'b1;
        release_inputs();
      end
    end

    $fclose(handle);
    $display("CAPTURE DONE: %0d patterns, %0d response bits known, %0d unknown", patterns, known, unknown);
    $finish;
  end

endmodule
