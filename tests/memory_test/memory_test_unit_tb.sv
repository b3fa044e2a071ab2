`timescale 1ns / 1ps

module memory_test_unit_tb #(
  parameter int PORT = 0
);

  localparam logic [15:0] ADDRESS_CONTROL = 16'h00C0;
  localparam logic [15:0] ADDRESS_STATUS = 16'h00C4;
  localparam logic [15:0] ADDRESS_FAIL = 16'h00C8;
  localparam int CYCLE_LIMIT = 30000;
  // 20,480 accesses and the eight cycles around them
  localparam int RUNNING_CYCLES = 20488;
  localparam bit TWO_PORT = PORT >= 8;

  logic clk;
  logic rst_n = 1'b0;
  logic access_valid = 1'b0;
  logic access_write = 1'b0;
  logic [15:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata;
  logic running;
  logic unit_clock_enable;
  logic bist_enable;
  logic bist_port_b;
  logic bist_access;
  logic bist_write;
  logic [8:0] bist_address;
  logic bist_background;
  logic bist_value;
  logic [11:0] bist_mask;
  logic [11:0] bist_fail;
  logic collar_clk;

  memory_test dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .status_busy(1'b0),
    .set_waiting(1'b0),
    .running(running),
    .unit_clock_enable(unit_clock_enable),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask),
    .bist_fail(bist_fail)
  );

  // the collars sit behind a unit gate that only the controller opens
  clock_gate u_gate (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_enable(1'b0),
    .gated_clk(collar_clk)
  );

  if (TWO_PORT) begin : g_two_port
    logic fail_a;
    logic fail_b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] a_rdata;
    logic [31:0] b_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_2p_512x32 u_ram (
      .clk(clk),
      .collar_clk(collar_clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .a_en(1'b0),
      .a_we(1'b0),
      .a_addr(9'd0),
      .a_wdata(32'd0),
      .a_rdata(a_rdata),
      .b_en(1'b0),
      .b_we(1'b0),
      .b_addr(9'd0),
      .b_wdata(32'd0),
      .b_rdata(b_rdata),
      .bist_enable(bist_enable),
      .bist_port_b(bist_port_b),
      .bist_access(bist_access),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_background(bist_background),
      .bist_value(bist_value),
      .bist_mask_a(bist_mask[PORT]),
      .bist_mask_b(bist_mask[PORT+1]),
      .bist_fail_a(fail_a),
      .bist_fail_b(fail_b)
    );

    always_comb begin
      bist_fail = '0;
      bist_fail[PORT] = fail_a;
      bist_fail[PORT+1] = fail_b;
    end
  end else begin : g_one_port
    logic fail;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_1p_512x64 u_ram (
      .clk(clk),
      .collar_clk(collar_clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .en(1'b0),
      .we(1'b0),
      .addr(9'd0),
      .wdata(64'd0),
      .write_lanes(4'hF),
      .rdata(rdata),
      .bist_enable(bist_enable),
      .bist_port_b(bist_port_b),
      .bist_access(bist_access),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_background(bist_background),
      .bist_value(bist_value),
      .bist_mask(bist_mask[PORT]),
      .bist_fail(fail)
    );

    always_comb begin
      bist_fail = '0;
      bist_fail[PORT] = fail;
    end
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int failures = 0;

  task automatic fail_unit(input string reason);
    failures++;
    if (failures <= 20) $display("UNIT FAIL %s", reason);
  endtask

  // inputs change 1 ns after an edge and are taken at the next one
  task automatic step();
    @(posedge clk);
    #1;
    access_valid = 1'b0;
    access_write = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = address;
    access_wdata = value;
    step();
  endtask

  // a read is combinational on the access port, so it takes no cycle
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_addr = address;
    #0.1;
    value = access_rdata;
    access_valid = 1'b0;
  endtask

  function automatic string fail_record(input logic [31:0] value);
    return $sformatf("0x%08h (valid %0d, port %0d, element %0d, background %0d, address %0d)", value, value[31],
      value[27:24], value[18:16], value[12], value[8:0]);
  endfunction

  // one test from its start to DONE, then its results against the expected ones
  task automatic run_test(input string name, input logic [11:0] mask, input logic [31:0] expected_status,
                          input logic [31:0] expected_fail);
    logic [31:0] status;
    logic [31:0] record;
    logic [31:0] first_record;
    logic [31:0] final_status;
    logic [31:0] final_record;
    int cycles;

    // watch every cycle from the start until DONE
    write_register(ADDRESS_CONTROL, {16'd0, mask, 4'b0001});
    cycles = 1;
    first_record = '0;
    forever begin
      read_register(ADDRESS_STATUS, status);
      read_register(ADDRESS_FAIL, record);
      if (status[1]) break;
      if (!status[0]) begin
        fail_unit($sformatf("%s: RUNNING low without DONE %0d cycles after the start", name, cycles));
        break;
      end
      if (running !== 1'b1) fail_unit($sformatf("%s: running output %b while RUNNING reads 1", name, running));
      if (first_record[31] && record !== first_record) begin
        fail_unit($sformatf("%s: MBIST_FAIL changed from %s to %s", name, fail_record(first_record),
          fail_record(record)));
      end
      if (!first_record[31]) first_record = record;
      if (cycles == CYCLE_LIMIT) begin
        fail_unit($sformatf("%s: no DONE %0d cycles after the start", name, cycles));
        break;
      end
      step();
      cycles++;
    end
    if (status[1] && status[0]) fail_unit($sformatf("%s: RUNNING and DONE both high", name));
    if (running !== 1'b0) fail_unit($sformatf("%s: running output %b after DONE", name, running));
    if (cycles - 1 != RUNNING_CYCLES) begin
      fail_unit($sformatf("%s: RUNNING read 1 in %0d cycles, expected %0d", name, cycles - 1, RUNNING_CYCLES));
    end

    // results
    if (status !== expected_status) begin
      fail_unit($sformatf("%s: MBIST_STATUS read 0x%08h, expected 0x%08h", name, status, expected_status));
    end
    if (record !== expected_fail) begin
      fail_unit($sformatf("%s: MBIST_FAIL read %s, expected %s", name, fail_record(record),
        fail_record(expected_fail)));
    end
    final_status = status;
    final_record = record;
    repeat (4) step();
    read_register(ADDRESS_STATUS, status);
    read_register(ADDRESS_FAIL, record);
    if (status !== final_status || record !== final_record) begin
      fail_unit($sformatf("%s: results changed after DONE (0x%08h, 0x%08h)", name, status, record));
    end
    read_register(ADDRESS_CONTROL, record);
    if (record !== {16'd0, mask, 4'd0}) begin
      fail_unit($sformatf("%s: MBIST_CONTROL read 0x%08h, expected 0x%08h", name, record, {16'd0, mask, 4'd0}));
    end
    $display("%s: MBIST_STATUS 0x%08h, MBIST_FAIL 0x%08h, RUNNING for %0d cycles", name, final_status,
      final_record, cycles - 1);
  endtask

  initial begin
    string name;
    logic [11:0] mask;
    logic [31:0] expected_status;
    logic [31:0] expected_fail;
    logic [31:0] value;

    if (!$value$plusargs("case=%s", name)) name = "no name";
    mask = '0;
    void'($value$plusargs("mask=%h", mask));
    if (!$value$plusargs("status=%h", expected_status) || !$value$plusargs("fail=%h", expected_fail)) begin
      $display("UNIT FAIL %s: no expected MBIST_STATUS and MBIST_FAIL given", name);
      $finish;
    end

    // reset
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    read_register(ADDRESS_STATUS, value);
    if (value !== 32'd0) fail_unit($sformatf("%s: MBIST_STATUS 0x%08h after reset", name, value));
    read_register(ADDRESS_FAIL, value);
    if (value !== 32'd0) fail_unit($sformatf("%s: MBIST_FAIL 0x%08h after reset", name, value));

    // an earlier test whose fails the start of the case's test must clear
    if ($value$plusargs("before_mask=%h", mask)) begin
      if (!$value$plusargs("before_status=%h", expected_status) || !$value$plusargs("before_fail=%h", expected_fail)) begin
        $display("UNIT FAIL %s: no expected results of the earlier test given", name);
        $finish;
      end
      run_test({name, ", earlier test"}, mask, expected_status, expected_fail);
      mask = '0;
      void'($value$plusargs("mask=%h", mask));
      void'($value$plusargs("status=%h", expected_status));
      void'($value$plusargs("fail=%h", expected_fail));
    end

    run_test(name, mask, expected_status, expected_fail);
    if (failures == 0) $display("UNIT PASS %s", name);
    $finish;
  end

endmodule
