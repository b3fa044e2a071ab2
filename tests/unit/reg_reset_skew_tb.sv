`timescale 1ns / 1ps

module reg_reset_skew_tb;

  import htj2k_pkg::*;

  localparam int LAST_EDGE = 16;
  localparam int STEPS = 199;
  localparam int RELEASE_GUARD_CYCLES = 60;
  localparam logic [31:0] CONTROL_COMMIT = 32'h1;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic main_rst_n;
  logic reg_domain_rst_n;
  logic port_req;
  logic port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic port_done;
  logic [31:0] port_rdata;
  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  tile_set_t set_ingest;
  logic set_ingest_valid;
  tile_set_t set_wavelet;
  logic set_wavelet_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_sync u_main_reset_sync (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(main_rst_n));
  reset_sync u_reg_reset_sync (.clk(reg_clk), .rst_n(reg_rst_n), .test_mode(test_mode), .rst_sync_n(reg_domain_rst_n));

  reg_port u_reg_port (
    .reg_clk(reg_clk), .reg_rst_n(reg_domain_rst_n), .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .port_req(port_req), .port_write(port_write),
    .port_addr(port_addr), .port_wdata(port_wdata), .port_done(port_done), .port_rdata(port_rdata)
  );

  reg_bridge u_reg_bridge (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .clk(clk), .rst_n(rst_n), .main_rst_n(main_rst_n),
    .test_mode(test_mode), .port_req(port_req), .port_write(port_write), .port_addr(port_addr),
    .port_wdata(port_wdata), .port_done(port_done), .port_rdata(port_rdata), .access_valid(access_valid),
    .access_write(access_write), .access_addr(access_addr), .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  reg_file u_reg_file (
    .clk(clk), .rst_n(main_rst_n), .access_valid(access_valid), .access_write(access_write),
    .access_addr(access_addr), .access_wdata(access_wdata), .access_rdata(access_rdata), .set_ingest(set_ingest),
    .set_ingest_valid(set_ingest_valid), .set_ingest_done(1'b0), .set_wavelet(set_wavelet),
    .set_wavelet_valid(set_wavelet_valid), .set_release(1'b0), .error(2'b00), .ingest_class(3'd0),
    .block_done(1'b0), .line_done(1'b0), .busy(1'b0)
  );

  // clocks of the specification
  always #4.237 clk = ~clk;

  initial begin
    #3;
    forever #10 reg_clk = ~reg_clk;
  end

  // late copies of the bridge's two synchronized resets, one of which is forced in per run; the synchronizers'
  // outputs are forced, because a force on an input port can reach the whole net that the port joins
  realtime skew = 0.3ns;
  logic bridge_reset_late = 1'b0;
  logic main_reset_late = 1'b0;

  always @(u_reg_bridge.u_bridge_reset_sync.second_stage) begin
    bridge_reset_late <= #(skew) u_reg_bridge.u_bridge_reset_sync.second_stage;
  end

  always @(u_reg_bridge.u_main_reset_sync.second_stage) begin
    main_reset_late <= #(skew) u_reg_bridge.u_main_reset_sync.second_stage;
  end

  int failures = 0;
  int trials = 0;
  int max_reported = 20;
  bit verbose = 1'b0;

  // phases of the access at the fall of rst_n, and the edge of reg_ack in accesses that end before it
  localparam int PHASES = 6;
  localparam string PHASE_NAMES [PHASES] = '{"issue", "waiting for acknowledge", "waiting for release", "done cycle",
                                             "acknowledge", "idle"};
  int phase_trials [PHASES] = '{default: 0};
  int quickest = 1000;
  int slowest = 0;
  int plain_ack [2] = '{1000, 0};
  int plain_release [2] = '{1000, 0};
  string path = "none";

  task automatic fail(input string what);
    failures++;
    if (failures <= max_reported) begin
      $display("UNIT FAIL %s", what);
    end
  endtask

  // acknowledge monitor
  int acks = 0;
  int acks_in_reset = 0;
  int acks_unrequested = 0;
  realtime ack_time = 0;
  realtime fall_time = 0;

  always @(posedge reg_ack) begin
    acks++;
    ack_time = $realtime;
    if (!rst_n) begin
      acks_in_reset++;
    end
    if (!reg_req) begin
      acks_unrequested++;
    end
  end

  // plain access outside a reset, for the read-back
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output logic done);
    int guard = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    done = 1'b0;
    while (!reg_ack && guard < 100) begin
      @(negedge reg_clk);
      guard++;
    end
    done = reg_ack;
    result = reg_rdata;
    plain_ack[0] = guard < plain_ack[0] ? guard : plain_ack[0];
    plain_ack[1] = guard > plain_ack[1] ? guard : plain_ack[1];
    reg_req = 1'b0;
    guard = 0;
    while (reg_ack && guard < 10) begin
      @(negedge reg_clk);
      guard++;
    end
    plain_release[0] = guard < plain_release[0] ? guard : plain_release[0];
    plain_release[1] = guard > plain_release[1] ? guard : plain_release[1];
    if (reg_ack) begin
      done = 1'b0;
    end
  endtask

  // one access with rst_n falling a number of tenths of a nanosecond before a given reg_clk edge of it, counted from
  // the edge that takes reg_req, and held for the minimum length
  task automatic trial(input bit commit, input int edge_index, input int tenths);
    realtime edge_zero;
    realtime fall_at;
    realtime release_time;
    realtime acked_at;
    logic [31:0] result;
    logic [31:0] status;
    logic done;
    logic [1:0] bridge_state;
    logic [1:0] port_state;
    logic done_before;
    int guard;
    int ack_edge;
    bit acked;
    string where;

    trials++;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #320;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    @(negedge reg_clk);
    acks = 0;
    acks_in_reset = 0;
    acks_unrequested = 0;
    reg_req = 1'b1;
    reg_write = commit;
    reg_addr = commit ? ADDR_CONTROL : ADDR_ID;
    reg_wdata = commit ? CONTROL_COMMIT : 32'd0;
    @(posedge reg_clk);
    edge_zero = $realtime;
    fall_at = edge_zero + edge_index * 20.0 - tenths * 0.1;
    release_time = fall_at + 320.0;
    acked = 1'b0;
    result = 'x;
    bridge_state = 'x;
    port_state = 'x;
    done_before = 1'bx;

    fork
      begin
        #(fall_at - $realtime);
        bridge_state = u_reg_bridge.reg_state;
        port_state = u_reg_port.state;
        done_before = port_done;
        fall_time = $realtime;
        rst_n = 1'b0;
        #320;
        rst_n = 1'b1;
      end
      begin
        guard = 0;
        while (!acked && !($realtime > release_time && guard > RELEASE_GUARD_CYCLES)) begin
          @(negedge reg_clk);
          if ($realtime > release_time) begin
            guard++;
          end
          if (reg_ack) begin
            acked = 1'b1;
            result = reg_rdata;
          end
        end
        // a requester that answers in up to three cycles
        repeat (tenths % 3) @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join

    where = $sformatf("%s skew, %s, rst_n %0.1f ns before edge %0d of the access at %0.1f ns", path,
                      commit ? "COMMIT" : "ID read", tenths * 0.1, edge_index, fall_time);
    where = $sformatf("%s (bridge state %0d, port state %0d, port_done %b)", where, bridge_state, port_state,
                      done_before);
    if (port_state == 2'd0) begin
      phase_trials[5]++;
    end else if (port_state == 2'd2) begin
      phase_trials[4]++;
    end else if (done_before) begin
      phase_trials[3]++;
    end else begin
      phase_trials[bridge_state]++;
    end
    if (acked && ack_time < fall_time) begin
      ack_edge = int'((ack_time - edge_zero) / 20.0);
      quickest = ack_edge < quickest ? ack_edge : quickest;
      slowest = ack_edge > slowest ? ack_edge : slowest;
    end

    repeat (4) @(negedge reg_clk);
    if (!acked) begin
      fail($sformatf("%s: no acknowledge within %0d reg_clk cycles of release", where, RELEASE_GUARD_CYCLES));
      // reg_rst_n alone clears a hung port so the sweep can go on
      reg_rst_n = 1'b0;
      #320;
      reg_rst_n = 1'b1;
      repeat (8) @(posedge reg_clk);
      return;
    end
    if (reg_ack) begin
      fail($sformatf("%s: reg_ack still high after reg_req fell", where));
    end
    if (acks != 1) begin
      fail($sformatf("%s: %0d acknowledges for one access", where, acks));
    end
    if (acks_unrequested != 0) begin
      fail($sformatf("%s: reg_ack rose with reg_req low", where));
    end
    if (!commit && result !== DECODER_ID) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", where, result, DECODER_ID));
    end

    // a commit acknowledged before rst_n fell is cleared by it, and one acknowledged after release stays
    acked_at = ack_time;
    access(1'b0, ADDR_STATUS, 32'd0, status, done);
    if (!done) begin
      fail($sformatf("%s: STATUS read after release not acknowledged", where));
    end else if (acks_in_reset != 0) begin
      fail($sformatf("%s: reg_ack rose %0.1f ns after rst_n fell, while it was low, and STATUS reads 0x%08h after %s",
                     where, acked_at - fall_time, status, "release"));
    end else if (commit && acked_at > release_time && status[2:0] !== 3'd1) begin
      fail($sformatf("%s: COMMIT acknowledged %0.1f ns after release, but STATUS reads 0x%08h", where,
                     acked_at - release_time, status));
    end else if (commit && acked_at < fall_time && status[2:0] !== 3'd0) begin
      fail($sformatf("%s: COMMIT acknowledged before rst_n fell, but STATUS reads 0x%08h", where, status));
    end
    if (verbose) begin
      $display("%s: reg_ack %0.1f ns after release, STATUS 0x%08h", where, acked_at - release_time, status);
    end
  endtask

  initial begin
    int skew_ps;
    if ($value$plusargs("path=%s", path)) begin
      if (path != "bridge" && path != "main" && path != "none") begin
        $display("UNIT FAIL unknown path '%s'", path);
        $fatal(1);
      end
    end
    void'($value$plusargs("max_reported=%d", max_reported));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("skew_ps=%d", skew_ps)) begin
      skew = skew_ps * 1ps;
    end
    if (path == "bridge") begin
      force u_reg_bridge.bridge_rst_n = bridge_reset_late;
    end
    if (path == "main") begin
      force u_reg_bridge.main_reset_seen_n = main_reset_late;
    end

    for (int kind = 0; kind < 2; kind++) begin
      for (int edge_index = 1; edge_index <= LAST_EDGE; edge_index++) begin
        for (int tenths = 1; tenths <= STEPS; tenths++) begin
          trial(kind == 0, edge_index, tenths);
        end
      end
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      $display("rst_n fell in phase '%s' in %0d trials", PHASE_NAMES[phase], phase_trials[phase]);
      if (phase_trials[phase] == 0) begin
        fail($sformatf("no trial in phase '%s'", PHASE_NAMES[phase]));
      end
    end
    $display("reg_ack rose %0d to %0d reg_clk cycles after the edge that took reg_req", quickest, slowest);
    $display("STATUS reads: reg_ack seen %0d to %0d cycles after reg_req, low %0d to %0d cycles after reg_req fell",
             plain_ack[0], plain_ack[1], plain_release[0], plain_release[1]);
    $display("reg_reset_skew %s path, skew %0.1f ns: %0d trials, %0d failures", path, skew / 1ns, trials, failures);
    if (failures == 0) begin
      $display("UNIT PASS");
      $finish;
    end
    $display("UNIT FAIL");
    $fatal(1);
  end

endmodule
