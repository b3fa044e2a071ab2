`timescale 1ns / 1ps

module cleanup_tb;

  import htj2k_pkg::*;

  localparam int BLOCK_LIMIT = 4096;
  localparam int SEGMENT_LIMIT = 1 << 20;
  localparam int PAIR_LIMIT = 1 << 17;
  localparam int QUIET_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.237 clk = ~clk;

  // vectors
  logic [135:0] blocks [BLOCK_LIMIT];
  logic [31:0] segments [SEGMENT_LIMIT];
  logic [135:0] pairs [PAIR_LIMIT];
  logic [31:0] counts [3];
  string folder;
  int block_total;
  int pair_total;
  int error_total;
  int stall_percent;
  int grant_percent;
  int seed;

  // device under test
  logic desc_valid;
  logic desc_ready;
  block_desc_t desc;
  logic buf_release;
  logic buf_release_id;
  logic mel_rd_req;
  logic mel_rd_buf;
  logic [8:0] mel_rd_addr;
  logic mel_rd_gnt;
  logic mel_rd_valid;
  logic [31:0] mel_rd_data;
  logic vlc_rd_req;
  logic vlc_rd_buf;
  logic [8:0] vlc_rd_addr;
  logic vlc_rd_gnt;
  logic vlc_rd_valid;
  logic [31:0] vlc_rd_data;
  logic magsgn_rd_req;
  logic magsgn_rd_buf;
  logic [8:0] magsgn_rd_addr;
  logic magsgn_rd_valid;
  logic [31:0] magsgn_rd_data;
  logic cw_valid;
  logic cw_ready;
  logic cw_qrow;
  logic [5:0] cw_pair;
  logic [127:0] cw_data;
  logic cw_last;
  block_desc_t cw_desc;
  logic error;
  logic busy;

  cleanup_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .buf_release(buf_release),
    .buf_release_id(buf_release_id),
    .mel_rd_req(mel_rd_req),
    .mel_rd_buf(mel_rd_buf),
    .mel_rd_addr(mel_rd_addr),
    .mel_rd_gnt(mel_rd_gnt),
    .mel_rd_valid(mel_rd_valid),
    .mel_rd_data(mel_rd_data),
    .vlc_rd_req(vlc_rd_req),
    .vlc_rd_buf(vlc_rd_buf),
    .vlc_rd_addr(vlc_rd_addr),
    .vlc_rd_gnt(vlc_rd_gnt),
    .vlc_rd_valid(vlc_rd_valid),
    .vlc_rd_data(vlc_rd_data),
    .magsgn_rd_req(magsgn_rd_req),
    .magsgn_rd_buf(magsgn_rd_buf),
    .magsgn_rd_addr(magsgn_rd_addr),
    .magsgn_rd_valid(magsgn_rd_valid),
    .magsgn_rd_data(magsgn_rd_data),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_qrow(cw_qrow),
    .cw_pair(cw_pair),
    .cw_data(cw_data),
    .cw_last(cw_last),
    .cw_desc(cw_desc),
    .error(error),
    .busy(busy)
  );

  // behavioural segment buffer: two banks, port A shared by MEL and VLC, reads return two cycles later
  logic [31:0] bank [2][512];
  logic mel_turn;
  logic [1:0] a_valid;
  logic [1:0] a_owner;
  logic [31:0] a_data [2];
  logic [1:0] b_valid;
  logic [31:0] b_data [2];
  logic grant_allowed;

  always_comb begin
    mel_rd_gnt = 1'b0;
    vlc_rd_gnt = 1'b0;
    if (grant_allowed) begin
      if (mel_rd_req && (!vlc_rd_req || mel_turn)) begin
        mel_rd_gnt = 1'b1;
      end else if (vlc_rd_req) begin
        vlc_rd_gnt = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_allowed <= ($urandom_range(99) >= grant_percent);
    if (mel_rd_gnt || vlc_rd_gnt) begin
      mel_turn <= ~mel_turn;
    end
    a_valid[0] <= mel_rd_gnt | vlc_rd_gnt;
    a_owner[0] <= mel_rd_gnt;
    a_data[0] <= mel_rd_gnt ? bank[mel_rd_buf][mel_rd_addr] : bank[vlc_rd_buf][vlc_rd_addr];
    a_valid[1] <= a_valid[0];
    a_owner[1] <= a_owner[0];
    a_data[1] <= a_data[0];
    b_valid[0] <= magsgn_rd_req;
    b_data[0] <= bank[magsgn_rd_buf][magsgn_rd_addr];
    b_valid[1] <= b_valid[0];
    b_data[1] <= b_data[0];
  end

  assign mel_rd_valid = a_valid[1] & a_owner[1];
  assign vlc_rd_valid = a_valid[1] & ~a_owner[1];
  assign mel_rd_data = a_data[1];
  assign vlc_rd_data = a_data[1];
  assign magsgn_rd_valid = b_valid[1];
  assign magsgn_rd_data = b_data[1];

  // block feeder: a segment is written into a free bank, then its descriptor is offered
  logic [1:0] bank_free;
  logic next_bank;
  int feed_index;

  function automatic block_desc_t descriptor(input logic [135:0] line, input logic bank_id);
    block_desc_t d;
    d.lcup = line[11:0];
    d.scup = line[23:12];
    d.width = line[31:24];
    d.height = line[34:32];
    d.zblk = line[38:35];
    d.zero = line[39];
    d.level = line[43:41];
    d.orient = line[45:44];
    d.component = line[48:46];
    d.stripe = line[56:49];
    d.col_start = line[65:57];
    d.last_in_stripe = line[66];
    d.last_in_component = line[67];
    d.buf_id = bank_id;
    return d;
  endfunction

  task automatic fill_bank(input int index, input logic bank_id);
    logic [135:0] line;
    int offset;
    int words;
    line = blocks[index];
    offset = int'(line[103:80]);
    words = (int'(line[11:0]) + 3) / 4;
    for (int w = 0; w < 512; w++) begin
      bank[bank_id][w] = $urandom();
    end
    for (int w = 0; w < words; w++) begin
      bank[bank_id][w] = segments[offset + w];
    end
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      feed_index <= 0;
      bank_free <= 2'b11;
      next_bank <= 1'b0;
    end else begin
      logic [1:0] free_now;
      free_now = bank_free;
      if (buf_release) begin
        if (bank_free[buf_release_id]) begin
          $error("bank %0d released twice", buf_release_id);
        end
        free_now[buf_release_id] = 1'b1;
      end
      if (desc_valid && desc_ready) begin
        desc_valid <= 1'b0;
        feed_index <= feed_index + 1;
      end else if (!desc_valid && feed_index < block_total && $urandom_range(99) >= stall_percent) begin
        if (blocks[feed_index][39]) begin
          desc <= descriptor(blocks[feed_index], 1'b0);
          desc_valid <= 1'b1;
        end else if (free_now[next_bank]) begin
          fill_bank(feed_index, next_bank);
          free_now[next_bank] = 1'b0;
          desc <= descriptor(blocks[feed_index], next_bank);
          desc_valid <= 1'b1;
          next_bank <= ~next_bank;
        end
      end
      bank_free <= free_now;
    end
  end

  // checker
  int pair_index;
  int block_index;
  int errors_seen;
  int failures;
  longint cycle;
  longint first_cycle;
  longint last_cycle;
  longint quiet;

  always_ff @(posedge clk) begin
    cw_ready <= ($urandom_range(99) >= stall_percent);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_index <= 0;
      block_index <= 0;
      errors_seen <= 0;
      failures <= 0;
      cycle <= 0;
      first_cycle <= -1;
      quiet <= 0;
    end else begin
      cycle <= cycle + 1;
      quiet <= quiet + 1;
      if (desc_valid && desc_ready && first_cycle < 0) begin
        first_cycle <= cycle;
      end
      if (error) begin
        if (!(cw_valid && cw_last && blocks[block_index][40])) begin
          $error("error pulse for block %0d, which has no error", block_index);
          failures <= failures + 1;
        end
        errors_seen <= errors_seen + 1;
      end
      if (cw_valid && cw_ready) begin
        logic [135:0] expected;
        block_desc_t block;
        expected = pairs[pair_index];
        block = descriptor(blocks[block_index], cw_desc.buf_id);
        quiet <= 0;
        last_cycle <= cycle;
        if (pair_index >= pair_total) begin
          $error("pair beyond the vectors");
          failures <= failures + 1;
        end else if (cw_data !== expected[127:0] || cw_qrow !== expected[128] || cw_pair !== expected[134:129]
                     || cw_last !== expected[135]) begin
          $error("block %0d pair %0d: got qrow %0d pair %0d last %0d data %h, expected qrow %0d pair %0d last %0d data %h",
                 block_index, pair_index, cw_qrow, cw_pair, cw_last, cw_data, expected[128], expected[134:129],
                 expected[135], expected[127:0]);
          failures <= failures + 1;
        end else if (cw_desc.level !== block.level || cw_desc.orient !== block.orient || cw_desc.stripe !== block.stripe
                     || cw_desc.col_start !== block.col_start || cw_desc.width !== block.width
                     || cw_desc.height !== block.height || cw_desc.zero !== block.zero
                     || cw_desc.last_in_stripe !== block.last_in_stripe
                     || cw_desc.last_in_component !== block.last_in_component) begin
          $error("block %0d: descriptor fields differ", block_index);
          failures <= failures + 1;
        end
        pair_index <= pair_index + 1;
        if (cw_last) begin
          block_index <= block_index + 1;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/cleanup/unit";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("deny=%d", grant_percent)) begin
      grant_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    counts[0] = 32'd0;
    $readmemh({folder, "/counts.hex"}, counts);
    block_total = int'(counts[0]);
    pair_total = int'(counts[1]);
    error_total = int'(counts[2]);
    if (block_total == 0 || pair_total == 0) begin
      $display("BENCH FAIL: no vectors in %s", folder);
      $fatal(1, "no vectors");
    end
    $readmemh({folder, "/blocks.hex"}, blocks, 0, block_total - 1);
    $readmemh({folder, "/segments.hex"}, segments);
    $readmemh({folder, "/pairs.hex"}, pairs, 0, pair_total - 1);

    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    while (pair_index < pair_total && quiet < QUIET_LIMIT && failures < 10) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (quiet >= QUIET_LIMIT) begin
      $display("BENCH FAIL: watchdog, no pair for %0d cycles after pair %0d of %0d", QUIET_LIMIT, pair_index,
               pair_total);
      $fatal(1, "watchdog");
    end
    if (failures != 0) begin
      $display("BENCH FAIL: %0d mismatches", failures);
      $fatal(1, "mismatch");
    end
    if (errors_seen != error_total) begin
      $display("BENCH FAIL: %0d error pulses, expected %0d", errors_seen, error_total);
      $fatal(1, "error count");
    end
    if (busy || block_index != block_total) begin
      $display("BENCH FAIL: busy %0d after %0d of %0d blocks", busy, block_index, block_total);
      $fatal(1, "not idle");
    end
    $display("blocks %0d pairs %0d errors %0d", block_total, pair_total, errors_seen);
    $display("FIGURE cycles %0d", last_cycle - first_cycle + 1);
    $display("FIGURE cycles_per_pair %0.3f", real'(last_cycle - first_cycle + 1) / real'(pair_total));
    $display("BENCH PASS");
    $finish;
  end

endmodule
