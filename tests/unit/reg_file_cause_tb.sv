`timescale 1ns / 1ps

module reg_file_cause_tb;

  import htj2k_pkg::*;

  localparam logic [31:0] CONTROL_CLEAR = 32'h2;
  localparam int RANDOM_CYCLES = 4000;
  localparam int MAX_REPORTED = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic access_valid = 1'b0;
  logic access_write = 1'b0;
  logic [15:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata;
  logic [1:0] error = 2'b00;
  logic [2:0] ingest_class = 3'd0;
  /* verilator lint_off UNUSEDSIGNAL */
  tile_set_t set_ingest;
  logic set_ingest_valid;
  tile_set_t set_wavelet;
  logic set_wavelet_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  reg_file dut (
    .clk(clk),
    .rst_n(rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .set_ingest(set_ingest),
    .set_ingest_valid(set_ingest_valid),
    .set_ingest_done(1'b0),
    .set_wavelet(set_wavelet),
    .set_wavelet_valid(set_wavelet_valid),
    .set_release(1'b0),
    .error(error),
    .ingest_class(ingest_class),
    .block_done(1'b0),
    .line_done(1'b0),
    .busy(1'b0)
  );

  always #5 clk = ~clk;

  int failures = 0;
  int checks = 0;

  task automatic check(input logic [31:0] value, input logic [31:0] expected, input string what);
    checks++;
    if (value !== expected) begin
      failures++;
      if (failures <= MAX_REPORTED) $display("UNIT FAIL %s: read 0x%08h, expected 0x%08h", what, value, expected);
    end
  endtask

  // inputs change 1 ns after an edge and are taken at the next one
  task automatic step();
    @(posedge clk);
    #1;
    error = 2'b00;
    access_valid = 1'b0;
    access_write = 1'b0;
  endtask

  task automatic report(input logic [1:0] errors, input logic [2:0] class_value);
    error = errors;
    ingest_class = class_value;
  endtask

  task automatic clear();
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = ADDR_CONTROL;
    access_wdata = CONTROL_CLEAR;
  endtask

  // a read is combinational on the access port, so it takes no cycle
  task automatic expect_registers(input int count, input int cause, input string what);
    logic [31:0] value;
    access_valid = 1'b1;
    access_write = 1'b0;
    access_addr = ADDR_ERROR_COUNT;
    #0.1;
    check(access_rdata, 32'(count), {what, ": ERROR_COUNT"});
    access_addr = ADDR_ERROR_CAUSE;
    #0.1;
    check(access_rdata, 32'(cause), {what, ": ERROR_CAUSE"});
    access_addr = ADDR_STATUS;
    #0.1;
    value = access_rdata;
    check({31'd0, value[3]}, 32'(count != 0), {what, ": STATUS [3]"});
    access_valid = 1'b0;
  endtask

  task automatic fresh(input string what);
    clear();
    step();
    expect_registers(0, 0, {what, ", after CLEAR"});
  endtask

  // reference: the first error after reset or CLEAR, the decoder's class when both report, an error in the cycle of
  // CLEAR kept
  int model_count = 0;
  int model_cause = 0;

  function automatic void model_cycle(input logic [1:0] errors, input logic [2:0] class_value, input bit clearing);
    int cause;
    cause = errors[1] ? 7 : (errors[0] ? int'(class_value) : 0);
    if (clearing) begin
      model_count = int'(errors[0]) + int'(errors[1]);
      model_cause = cause;
    end else begin
      if (model_count == 0) model_cause = cause;
      model_count += int'(errors[0]) + int'(errors[1]);
    end
  endfunction

  initial begin
    logic [1:0] errors;
    logic [2:0] class_value;
    bit clearing;

    // errors while in reset leave nothing
    repeat (3) begin
      @(posedge clk);
      #1;
      report(2'b11, 3'd5);
      clear();
    end
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    error = 2'b00;
    access_valid = 1'b0;
    expect_registers(0, 0, "errors during reset");

    // first cycle after reset
    report(2'b01, 3'd4);
    step();
    expect_registers(1, 4, "ingest error in the first cycle after reset");
    step();
    expect_registers(1, 4, "one cycle later");

    // ingest classes alone, and the first kept
    for (int value = 1; value <= 6; value++) begin
      fresh($sformatf("before ingest class %0d", value));
      report(2'b01, 3'(value));
      step();
      expect_registers(1, value, $sformatf("ingest class %0d", value));
      report(2'b01, 3'(7 - value));
      step();
      report(2'b10, 3'(value));
      step();
      expect_registers(3, value, $sformatf("ingest class %0d, then two more errors", value));
    end

    // decoder alone
    fresh("before the decoder error");
    report(2'b10, 3'd2);
    step();
    expect_registers(1, 7, "decoder error");

    // ingest class input without an error
    fresh("before a class without an error");
    report(2'b00, 3'd3);
    step();
    expect_registers(0, 0, "ingest class without an error");

    // both sources in one cycle, for every ingest class
    for (int value = 1; value <= 6; value++) begin
      fresh($sformatf("before both sources with class %0d", value));
      report(2'b11, 3'(value));
      step();
      expect_registers(2, 7, $sformatf("both sources in the same cycle, ingest class %0d", value));
    end

    // one after the other
    fresh("before ingest then decoder");
    report(2'b01, 3'd4);
    step();
    report(2'b10, 3'd4);
    step();
    expect_registers(2, 4, "ingest error, decoder error in the next cycle");
    fresh("before decoder then ingest");
    report(2'b10, 3'd2);
    step();
    report(2'b01, 3'd2);
    step();
    expect_registers(2, 7, "decoder error, ingest error in the next cycle");

    // CLEAR in the cycle of an error, and one cycle away from it
    fresh("before CLEAR with an ingest error");
    report(2'b01, 3'd6);
    step();
    report(2'b01, 3'd5);
    clear();
    step();
    expect_registers(1, 5, "CLEAR in the same cycle as an ingest error");
    report(2'b10, 3'd5);
    clear();
    step();
    expect_registers(1, 7, "CLEAR in the same cycle as a decoder error");
    report(2'b11, 3'd1);
    clear();
    step();
    expect_registers(2, 7, "CLEAR in the same cycle as both sources");
    report(2'b01, 3'd3);
    step();
    clear();
    step();
    expect_registers(0, 0, "CLEAR in the cycle after an error");
    clear();
    step();
    report(2'b01, 3'd3);
    step();
    expect_registers(1, 3, "error in the cycle after CLEAR");

    // reset with a class held, and asserted in the cycle of an error
    rst_n = 1'b0;
    #1;
    expect_registers(0, 0, "reset with a class held");
    step();
    rst_n = 1'b1;
    report(2'b01, 3'd2);
    #3 rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    expect_registers(0, 0, "reset asserted in the cycle of an error");
    report(2'b10, 3'd2);
    step();
    expect_registers(1, 7, "first error after that reset");

    // register map beside the new word
    fresh("before the register map");
    report(2'b01, 3'd6);
    step();
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = ADDR_ERROR_CAUSE;
    access_wdata = 32'hFFFF_FFFF;
    step();
    expect_registers(1, 6, "write to ERROR_CAUSE");
    access_valid = 1'b1;
    access_addr = ADDR_ERROR_CAUSE + 16'h4;
    #0.1;
    check(access_rdata, 32'h0, "0x001C");
    access_valid = 1'b0;

    // random errors, classes and CLEAR against the reference, read after every cycle
    clear();
    step();
    model_cycle(2'b00, 3'd0, 1'b1);
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      errors = 2'($urandom_range(0, 3)) & ($urandom_range(0, 3) == 0 ? 2'b11 : 2'b00);
      class_value = 3'($urandom_range(1, 6));
      clearing = $urandom_range(0, 15) == 0;
      report(errors, class_value);
      if (clearing) clear();
      model_cycle(errors, class_value, clearing);
      step();
      expect_registers(model_count, model_cause, $sformatf("random cycle %0d", cycle));
    end

    if (failures != 0) begin
      $display("UNIT FAIL: %0d of %0d checks", failures, checks);
      $error("reg_file_cause_tb: %0d failures", failures);
    end else begin
      $display("UNIT PASS: %0d checks", checks);
    end
    $finish;
  end

endmodule
