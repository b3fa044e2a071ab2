module output_stage_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] tile_x0;
  logic [9:0] tile_width;
  logic wo_valid = 1'b0;
  logic wo_credit;
  logic [11:0] wo_line;
  logic [8:0] wo_col;
  logic [15:0] wo_even;
  logic [15:0] wo_odd;
  logic wo_odd_valid;
  logic wo_last;
  logic wo_kernel;
  logic [63:0] m_axis_tdata;
  logic [23:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic set_release;
  logic line_done;
  logic busy;

  output_stage dut (.*);

  always #5 clk = ~clk;

  localparam int MAX = 20000;
  int tile_count;
  int errors = 0;
  int beats_seen = 0;
  int lines_done = 0;
  int expected_lines = 0;
  logic [63:0] expected_data [MAX];
  logic [23:0] expected_user [MAX];
  logic expected_last [MAX];
  int expected_beats = 0;
  logic valid_in_reset = 1'b0;
  longint cycles = 0;
  int credits = htj2k_pkg::OUTPUT_GROUPS;
  int releases = 0;
  int last_beats = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > 64'd3000000) begin
      $display("FAIL watchdog");
      $fatal(1);
    end
    if (!rst_n && m_axis_tvalid) begin
      valid_in_reset <= 1'b1;
    end
    if (line_done) begin
      lines_done <= lines_done + 1;
    end
    if (wo_credit) begin
      credits++;
    end
    if (set_release) begin
      releases <= releases + 1;
    end
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
      last_beats <= last_beats + 1;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (beats_seen >= expected_beats) begin
        errors++;
        $display("extra beat");
      end else if (m_axis_tdata !== expected_data[beats_seen] || m_axis_tuser !== expected_user[beats_seen] ||
                   m_axis_tlast !== expected_last[beats_seen]) begin
        errors++;
        if (errors < 10) begin
          $display("beat %0d: got %h %h %0d expected %h %h %0d", beats_seen, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                   expected_data[beats_seen], expected_user[beats_seen], expected_last[beats_seen]);
        end
      end
      beats_seen <= beats_seen + 1;
    end
  end

  always @(negedge clk) begin
    m_axis_tready <= $urandom_range(0, 3) != 0;
  end

  initial begin
    int fd;
    int code;
    string tag;
    int width, height, x0, kernel, pairs, beats;
    int line, col, odd_valid, last, line_end;
    logic [15:0] even, odd;
    logic [63:0] data;
    logic [23:0] user;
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
    code = $fscanf(fd, "%d\n", tile_count);
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < tile_count; t++) begin
      code = $fscanf(fd, "%s %d %d %d %d %d %d\n", tag, width, height, x0, kernel, pairs, beats);
      wait (beats_seen == expected_beats);
      tile_width = 10'(width);
      tile_x0 = 12'(x0);
      wo_kernel = 1'(kernel);
      expected_lines += height;
      // expected beats are read ahead of the pairs
      begin
        int pair_line [MAX];
        int pair_col [MAX];
        logic [15:0] pair_even [MAX];
        logic [15:0] pair_odd [MAX];
        int pair_odd_valid [MAX];
        int pair_last [MAX];
        int base;
        for (int i = 0; i < pairs; i++) begin
          code = $fscanf(fd, "%d %d %h %h %d %d\n", pair_line[i], pair_col[i], pair_even[i], pair_odd[i],
                         pair_odd_valid[i], pair_last[i]);
        end
        base = expected_beats;
        for (int i = 0; i < beats; i++) begin
          code = $fscanf(fd, "%h %h %d %d\n", data, user, last, line_end);
          expected_data[base + i] = data;
          expected_user[base + i] = user;
          expected_last[base + i] = 1'(last);
        end
        expected_beats = base + beats;
        for (int i = 0; i < pairs; i++) begin
          @(negedge clk);
          while ($urandom_range(0, 2) == 0 || (pair_col[i] % 4 == 0 && credits == 0)) begin
            wo_valid = 1'b0;
            @(negedge clk);
          end
          // a group is sent only against a credit
          if (pair_col[i] % 4 == 0) credits--;
          wo_valid = 1'b1;
          wo_line = 12'(pair_line[i]);
          wo_col = 9'(pair_col[i]);
          wo_even = pair_even[i];
          wo_odd = pair_odd[i];
          wo_odd_valid = 1'(pair_odd_valid[i]);
          wo_last = 1'(pair_last[i]);
          @(posedge clk);
        end
        @(negedge clk);
        wo_valid = 1'b0;
      end
    end
    wait (beats_seen == expected_beats);
    repeat (10) @(posedge clk);
    if (lines_done != expected_lines) begin
      errors++;
      $display("line_done %0d, expected %0d", lines_done, expected_lines);
    end
    if (releases != tile_count || last_beats != tile_count) begin
      errors++;
      $display("set_release %0d, last beats %0d, expected %0d", releases, last_beats, tile_count);
    end
    if (credits != htj2k_pkg::OUTPUT_GROUPS) begin
      errors++;
      $display("%0d credits returned, expected %0d", credits, htj2k_pkg::OUTPUT_GROUPS);
    end
    if (valid_in_reset) begin
      errors++;
      $display("tvalid high in reset");
    end
    $display("output_stage: %0d beats, %0d lines, %0d errors", beats_seen, lines_done, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule
