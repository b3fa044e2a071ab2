module block_order_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [9:0] tile_width;
  logic [11:0] tile_height;
  logic [11:0] tile_x0;
  logic advance = 1'b0;
  logic cur_valid;
  logic [2:0] cur_level;
  logic [1:0] cur_orient;
  logic [7:0] cur_stripe;
  logic [8:0] cur_col_start;
  logic [7:0] cur_width;
  logic [2:0] cur_height;
  logic cur_last_in_stripe;
  logic cur_last_in_component;
  logic query = 1'b0;
  logic [2:0] query_level;
  logic [1:0] query_orient;
  logic [7:0] query_stripe;
  logic [2:0] query_column;
  logic query_done;
  logic query_in_range;
  logic query_equal;
  logic query_later;

  block_order dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int blocks = 0;
  int queries = 0;
  longint cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > 64'd20000000) begin
      $display("FAIL watchdog");
      $fatal(1);
    end
  end

  task automatic wait_valid();
    int guard = 0;
    do begin
      @(posedge clk);
      guard++;
      if (guard > 2000) begin
        $display("FAIL no block after %0d cycles", guard);
        $fatal(1);
      end
    end while (!cur_valid);
  endtask

  initial begin
    int fd;
    int tiles;
    int code;
    string tag;
    int width;
    int height;
    int x0;
    int count;
    int k, o, s, col_start, block_width, block_height, last_stripe, last_component, query_count;
    int in_range, equal, later, check;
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
    code = $fscanf(fd, "%d\n", tiles);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < tiles; t++) begin
      code = $fscanf(fd, "%s %d %d %d %d\n", tag, width, height, x0, count);
      tile_width = 10'(width);
      tile_height = 12'(height);
      tile_x0 = 12'(x0);
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      for (int b = 0; b < count; b++) begin
        code = $fscanf(fd, "%s %d %d %d %d %d %d %d %d %d\n", tag, k, o, s, col_start, block_width, block_height,
                       last_stripe, last_component, query_count);
        wait_valid();
        if (cur_level != 3'(k) || cur_orient != 2'(o) || cur_stripe != 8'(s) || cur_col_start != 9'(col_start) ||
            cur_width != 8'(block_width) || cur_height != 3'(block_height) ||
            cur_last_in_stripe != 1'(last_stripe) || cur_last_in_component != 1'(last_component)) begin
          errors++;
          if (errors < 10) begin
            $display("mismatch tile %0d %0d %0d block %0d: got k%0d o%0d s%0d cs%0d w%0d h%0d ls%0d lc%0d expected k%0d o%0d s%0d cs%0d w%0d h%0d ls%0d lc%0d",
                     width, height, x0, b, cur_level, cur_orient, cur_stripe, cur_col_start, cur_width, cur_height,
                     cur_last_in_stripe, cur_last_in_component, k, o, s, col_start, block_width, block_height,
                     last_stripe, last_component);
          end
        end
        for (int q = 0; q < query_count; q++) begin
          code = $fscanf(fd, "%s %d %d %d %d %d %d %d %d\n", tag, k, o, s, x0, in_range, equal, later, check);
          @(negedge clk);
          query = 1'b1;
          query_level = 3'(k);
          query_orient = 2'(o);
          query_stripe = 8'(s);
          query_column = 3'(x0);
          @(negedge clk);
          query = 1'b0;
          while (!query_done) @(negedge clk);
          queries++;
          if (query_in_range != 1'(in_range) || (check != 0 && (query_equal != 1'(equal) || query_later != 1'(later)))) begin
            errors++;
            if (errors < 10) begin
              $display("query mismatch k%0d o%0d s%0d c%0d: got %0d %0d %0d expected %0d %0d %0d", k, o, s, x0,
                       query_in_range, query_equal, query_later, in_range, equal, later);
            end
          end
          wait_valid();
        end
        @(negedge clk);
        advance = 1'b1;
        @(negedge clk);
        advance = 1'b0;
        blocks++;
      end
      repeat (4) @(posedge clk);
      if (cur_valid) begin
        errors++;
        $display("block after the last one of tile %0d %0d", width, height);
      end
    end
    $display("block_order: %0d tiles, %0d blocks, %0d queries, %0d errors", tiles, blocks, queries, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule
