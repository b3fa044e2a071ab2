module segment_ingest_tb;

  import htj2k_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep = 8'hFF;
  logic s_axis_tlast;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  tile_set_t set_ingest;
  logic set_ingest_valid;
  logic set_ingest_done;
  logic wr_en;
  logic wr_buf;
  logic [8:0] wr_addr;
  logic [63:0] wr_data;
  logic desc_valid;
  logic desc_ready = 1'b0;
  block_desc_t desc;
  logic buf_release = 1'b0;
  logic buf_release_id = 1'b0;
  logic error;
  logic busy;

  segment_ingest dut (.*);

  always #5 clk = ~clk;

  // stream and expectation
  localparam int MAX_BEATS = 40000;
  logic [63:0] beat_data [MAX_BEATS];
  logic beat_last [MAX_BEATS];
  int beat_count = 0;
  int set_count;
  int packet_count;
  int descriptor_count;
  int expected_errors;
  int set_width [8];
  int set_height [8];
  int set_x0 [8];
  int set_component [8];
  int set_index = 0;
  int expected_fields [2048][13];
  int expected_words [2048];
  logic [31:0] expected_data [2048][512];

  logic [31:0] segment_memory [2][512];
  int errors = 0;
  int error_pulses = 0;
  int seen = 0;
  longint cycles = 0;

  assign set_ingest_valid = (set_index < set_count) && rst_n;

  always_comb begin
    set_ingest = '0;
    if (set_index < set_count) begin
      set_ingest.width = 10'(set_width[set_index]);
      set_ingest.height = 12'(set_height[set_index]);
      set_ingest.x0 = 12'(set_x0[set_index]);
      set_ingest.component = 3'(set_component[set_index]);
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > 64'd2000000) begin
      $display("FAIL watchdog, %0d of %0d descriptors", seen, descriptor_count);
      $fatal(1);
    end
    if (set_ingest_done) begin
      set_index <= set_index + 1;
    end
    if (error) begin
      error_pulses <= error_pulses + 1;
    end
    if (wr_en) begin
      segment_memory[wr_buf][wr_addr] <= wr_data[31:0];
      segment_memory[wr_buf][wr_addr + 9'd1] <= wr_data[63:32];
    end
  end

  // source with gaps
  initial begin
    int fd;
    int code;
    string tag;
    int beats;
    logic [63:0] value;
    int last;
    int fields [13];
    int words;
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL no +cases");
      $fatal(1);
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    code = $fscanf(fd, "%d %d %d %d\n", set_count, packet_count, descriptor_count, expected_errors);
    for (int i = 0; i < set_count; i++) begin
      code = $fscanf(fd, "%s %d %d %d %d\n", tag, set_width[i], set_height[i], set_x0[i], set_component[i]);
    end
    for (int p = 0; p < packet_count; p++) begin
      code = $fscanf(fd, "%s %d\n", tag, beats);
      for (int b = 0; b < beats; b++) begin
        code = $fscanf(fd, "%h %d\n", value, last);
        beat_data[beat_count] = value;
        beat_last[beat_count] = 1'(last);
        beat_count++;
      end
    end
    for (int d = 0; d < descriptor_count; d++) begin
      code = $fscanf(fd, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n", tag, fields[0], fields[1], fields[2],
                     fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10],
                     fields[11], fields[12], words);
      expected_fields[d] = fields;
      expected_words[d] = words;
      for (int w = 0; w < words; w++) begin
        code = $fscanf(fd, "%h\n", expected_data[d][w]);
      end
    end
    $fclose(fd);

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < beat_count; i++) begin
      @(negedge clk);
      while ($urandom_range(0, 3) == 0) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_data[i];
      s_axis_tlast = beat_last[i];
      @(posedge clk);
      while (!s_axis_tready) @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  end

  // decoder side: random ready, buffer check, release
  initial begin
    block_desc_t taken;
    int fields [13];
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      buf_release = 1'b0;
      desc_ready = $urandom_range(0, 2) != 0;
      @(posedge clk);
      if (desc_valid && desc_ready) begin
        taken = desc;
        if (seen >= descriptor_count) begin
          errors++;
          $display("extra descriptor");
        end else begin
          fields = expected_fields[seen];
          if (taken.zero != 1'(fields[0]) || taken.level != 3'(fields[1]) || taken.orient != 2'(fields[2]) ||
              taken.component != 3'(fields[3]) || taken.stripe != 8'(fields[4]) || taken.col_start != 9'(fields[5]) ||
              taken.width != 8'(fields[6]) || taken.height != 3'(fields[7]) || taken.zblk != 4'(fields[8]) ||
              taken.lcup != 12'(fields[9]) || taken.scup != 12'(fields[10]) ||
              taken.last_in_stripe != 1'(fields[11]) || taken.last_in_component != 1'(fields[12])) begin
            errors++;
            if (errors < 10) begin
              $display("descriptor %0d: got zero%0d k%0d o%0d c%0d s%0d cs%0d w%0d h%0d z%0d l%0d s%0d ls%0d lc%0d", seen,
                       taken.zero, taken.level, taken.orient, taken.component, taken.stripe, taken.col_start,
                       taken.width, taken.height, taken.zblk, taken.lcup, taken.scup, taken.last_in_stripe,
                       taken.last_in_component);
              $display("  expected %p", fields);
            end
          end
          if (!taken.zero) begin
            for (int w = 0; w < expected_words[seen]; w++) begin
              logic [31:0] mask;
              mask = '1;
              if (w == expected_words[seen] - 1 && (taken.lcup % 4) != 0) begin
                mask = (32'd1 << (8 * (taken.lcup % 4))) - 1;
              end
              if ((segment_memory[taken.buf_id][w] & mask) != (expected_data[seen][w] & mask)) begin
                errors++;
                if (errors < 10) begin
                  $display("descriptor %0d word %0d: got %h expected %h", seen, w, segment_memory[taken.buf_id][w],
                           expected_data[seen][w]);
                end
              end
            end
            repeat ($urandom_range(0, 6)) @(negedge clk);
            @(negedge clk);
            buf_release = 1'b1;
            buf_release_id = taken.buf_id;
          end
        end
        seen++;
      end
    end
  end

  initial begin
    wait (seen == descriptor_count);
    repeat (50) @(posedge clk);
    if (error_pulses != expected_errors) begin
      errors++;
      $display("error pulses %0d, expected %0d", error_pulses, expected_errors);
    end
    if (set_index != set_count) begin
      errors++;
      $display("components finished %0d, expected %0d", set_index, set_count);
    end
    $display("segment_ingest: %0d descriptors, %0d error pulses, %0d mismatches", seen, error_pulses, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule
