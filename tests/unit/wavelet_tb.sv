`timescale 1ns / 1ps

module wavelet_tb;
  import htj2k_pkg::*;

  localparam int MAX_PARAMS = 4096;
  localparam int MAX_COEFFICIENTS = 1 << 20;
  localparam int MAX_PAIRS = 1 << 19;
  localparam int LATENCY_LIMIT = 26;
  localparam int OUTPUT_GROUPS = htj2k_pkg::OUTPUT_GROUPS;
  // the output stage adds DC shift and clip (1), its register (1), and the odd line leaves one beat later
  localparam int OUTPUT_STAGE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.237 clk = ~clk;

  tile_set_t   set_wavelet;
  logic        set_wavelet_valid;
  logic        set_release = 1'b0;
  logic        busy;
  logic        st_rd_valid;
  logic [2:0]  st_rd_macro;
  logic [8:0]  st_rd_addr;
  logic [63:0] st_rd_data;
  logic [31:0] slot_full;
  logic        slot_release;
  logic [3:0]  slot_release_sb;
  logic        slot_release_slot;
  logic        wo_valid;
  logic        wo_credit = 1'b0;
  logic [11:0] wo_line;
  logic [8:0]  wo_col;
  logic [15:0] wo_even;
  logic [15:0] wo_odd;
  logic        wo_odd_valid;
  logic        wo_last;
  logic        wo_kernel;

  inverse_wavelet #(.LANES(2)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .set_wavelet(set_wavelet),
    .set_wavelet_valid(set_wavelet_valid),
    .set_release(set_release),
    .register_write(1'b0),
    .busy(busy),
    .st_rd_valid(st_rd_valid),
    .st_rd_macro(st_rd_macro),
    .st_rd_addr(st_rd_addr),
    .st_rd_data(st_rd_data),
    .slot_full(slot_full),
    .slot_release(slot_release),
    .slot_release_sb(slot_release_sb),
    .slot_release_slot(slot_release_slot),
    .wo_valid(wo_valid),
    .wo_credit(wo_credit),
    .wo_line(wo_line),
    .wo_col(wo_col),
    .wo_even(wo_even),
    .wo_odd(wo_odd),
    .wo_odd_valid(wo_odd_valid),
    .wo_last(wo_last),
    .wo_kernel(wo_kernel)
  );

  logic [31:0] params [MAX_PARAMS];
  logic [15:0] coefficients [MAX_COEFFICIENTS];
  logic [63:0] expected [MAX_PAIRS];

  string folder;
  int ready_percent;
  int refill_delay;
  int watchdog_limit;
  int errors = 0;
  int cycle = 0;

  // current component
  int comp;
  int comp_count;
  int base;
  int width;
  int height;
  int x0;
  int kernel;
  int pair_first;
  int pair_count;
  int pair_index;
  int band_offset [16];
  int band_width [16];
  int band_rows [16];
  int loaded [16][2];
  int refill [16][2];
  int start_cycle;
  int end_cycle;
  longint total_samples = 0;
  longint total_cycles = 0;
  int worst_latency = 0;
  int worst_edge_latency = 0;
  int worst_last_latency = 0;
  logic edge_group;
  int latency_checked = 0;
  int last_progress = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int parameter_at(int index);
    return int'(params[index]);
  endfunction

  // stripe store: every slot holds a stripe; a released slot takes the stripe two further down
  task automatic load_component(int index);
    int p;
    p = 1;
    for (int c = 0; c < index; c++) p += 4 + 16 + 3 + 48;
    base = p;
    width = parameter_at(p);
    height = parameter_at(p + 1);
    x0 = parameter_at(p + 2);
    kernel = parameter_at(p + 3);
    set_wavelet.width = 10'(width);
    set_wavelet.height = 12'(height);
    set_wavelet.x0 = 12'(x0);
    set_wavelet.kernel = kernel[0];
    set_wavelet.component = 3'(index);
    for (int b = 0; b < 16; b++) set_wavelet.step[b] = 16'(parameter_at(p + 4 + b));
    pair_first = parameter_at(p + 21);
    pair_count = parameter_at(p + 22);
    pair_index = 0;
    for (int b = 0; b < 16; b++) begin
      band_offset[b] = parameter_at(p + 23 + 3 * b);
      band_width[b] = parameter_at(p + 24 + 3 * b);
      band_rows[b] = parameter_at(p + 25 + 3 * b);
      for (int s = 0; s < 2; s++) begin
        loaded[b][s] = 4 * s < band_rows[b] ? s : -1;
        refill[b][s] = -1;
        slot_full[2 * b + s] = loaded[b][s] >= 0;
      end
    end
  endtask

  function automatic logic [15:0] coefficient(int b, int row, int column);
    if (row >= band_rows[b] || column >= band_width[b]) return 16'd0;
    return coefficients[band_offset[b] + row * band_width[b] + column];
  endfunction

  // decode a stripe-store address into subband, slot, row and word
  task automatic locate(input logic [2:0] macro, input logic [8:0] address, output int b, output int slot,
                        output int row, output int word);
    int relative;
    if (macro <= 3'd2) begin
      b = int'(macro);
      slot = address[8];
      row = address[7:6];
      word = address[5:0];
    end else if (macro == 3'd3 && address >= 9'd480) begin
      relative = int'(address) - 480;
      b = 15;
      slot = relative / 16;
      row = (relative % 16) / 4;
      word = relative % 4;
    end else begin
      int level;
      int n;
      int start;
      if (address < 9'd256) begin level = 2; n = 32; start = 0; end
      else if (address < 9'd384) begin level = 3; n = 16; start = 256; end
      else if (address < 9'd448) begin level = 4; n = 8; start = 384; end
      else begin level = 5; n = 4; start = 448; end
      relative = int'(address) - start;
      b = 3 * (level - 1) + int'(macro) - 3;
      slot = relative / (4 * n);
      row = (relative % (4 * n)) / n;
      word = relative % n;
    end
  endtask

  logic [63:0] read_pipe [2];
  logic        read_pipe_valid [2];

  // level-1 reads by address, for the latency check: a word is read by two groups of each row, the last word of
  // a row also by the last group, which lifts its mirror
  int read_count [3][512];
  int read_time [3][512][3];

  function automatic int readers(input logic [8:0] address);
    return int'(address[5:0]) == width / 8 - 1 ? 3 : 2;
  endfunction

  task automatic clear_reads();
    for (int macro = 0; macro < 3; macro++) begin
      for (int a = 0; a < 512; a++) begin
        read_count[macro][a] = 0;
        for (int r = 0; r < 3; r++) read_time[macro][a][r] = -1000;
      end
    end
  endtask

  always @(posedge clk) begin
    logic [63:0] word_data;
    int b;
    int slot;
    int row;
    int word;
    word_data = 64'hDEAD_BEEF_DEAD_BEEF;
    if (st_rd_valid) begin
      locate(st_rd_macro, st_rd_addr, b, slot, row, word);
      if (!slot_full[2 * b + slot]) begin
        $display("ERROR cycle %0d: read of subband %0d slot %0d that is not full", cycle, b, slot);
        errors++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        word_data[16 * lane +: 16] = coefficient(b, 4 * loaded[b][slot] + row, 4 * word + lane);
      end
      if (st_rd_macro <= 3'd2) begin
        read_time[st_rd_macro][st_rd_addr][read_count[st_rd_macro][st_rd_addr] % readers(st_rd_addr)] = cycle;
        read_count[st_rd_macro][st_rd_addr]++;
      end
      last_progress = cycle;
    end
    read_pipe[0] <= word_data;
    read_pipe_valid[0] <= st_rd_valid;
    read_pipe[1] <= read_pipe[0];
    read_pipe_valid[1] <= read_pipe_valid[0];
  end

  assign st_rd_data = read_pipe_valid[1] ? read_pipe[1] : {$urandom, $urandom};

  // releases and refills
  always @(posedge clk) begin
    if (slot_release) begin
      int b;
      int s;
      b = int'(slot_release_sb);
      s = int'(slot_release_slot);
      if (!slot_full[2 * b + s]) begin
        $display("ERROR cycle %0d: release of subband %0d slot %0d that is not full", cycle, b, s);
        errors++;
      end
      slot_full[2 * b + s] <= 1'b0;
      if (4 * (loaded[b][s] + 2) < band_rows[b]) refill[b][s] = refill_delay;
      loaded[b][s] = loaded[b][s] + 2;
    end
    for (int b = 0; b < 16; b++) begin
      for (int s = 0; s < 2; s++) begin
        if (refill[b][s] == 0) slot_full[2 * b + s] <= 1'b1;
        if (refill[b][s] >= 0) refill[b][s]--;
      end
    end
  end

  // output pairs in order, and the latency of every level-1 sample of a 9/7 tile
  int group_time [4];
  int group_read [4];
  int group_odd [4];

  // the output stage: each fourth pair completes a group, whose one or two beats leave when the sample port
  // is ready; a group that has left returns its credit, and the component's last beat releases the set
  int group_beats [$];
  logic group_last [$];

  always @(posedge clk) begin
    wo_credit <= 1'b0;
    set_release <= 1'b0;
    if (rst_n && group_beats.size() > 0 && ($urandom % 100) >= ready_percent) begin
      group_beats[0]--;
      if (group_beats[0] == 0) begin
        wo_credit <= 1'b1;
        if (group_last[0]) set_release <= 1'b1;
        void'(group_beats.pop_front());
        void'(group_last.pop_front());
      end
    end
    if (rst_n && wo_valid && wo_col[1:0] == 2'd3) begin
      if (group_beats.size() == OUTPUT_GROUPS) begin
        $display("ERROR cycle %0d: a group was sent without a credit", cycle);
        errors++;
      end
      group_beats.push_back(wo_odd_valid ? 2 : 1);
      group_last.push_back(wo_last);
    end
  end

  always @(posedge clk) begin
    if (wo_valid && rst_n) begin
      logic [63:0] want;
      int line;
      int column;
      int m;
      int group;
      int word;
      int address;
      int lane;
      int newest;
      last_progress = cycle;
      if (pair_index >= pair_count) begin
        $display("ERROR cycle %0d: pair beyond the end of the component", cycle);
        errors++;
      end else begin
        want = expected[pair_first + pair_index];
        if (wo_line != want[63:52] || 12'(wo_col) != want[51:40] || wo_odd_valid != want[33]
            || wo_last != want[32] || wo_even != want[31:16] || (want[33] && wo_odd != want[15:0])) begin
          if (errors < 20) begin
            $display("ERROR cycle %0d pair %0d: got line %0d col %0d even %h odd %h odd_valid %0d last %0d, want line %0d col %0d even %h odd %h odd_valid %0d last %0d",
                     cycle, pair_index, wo_line, wo_col, wo_even, wo_odd, wo_odd_valid, wo_last,
                     want[63:52], want[51:40], want[31:16], want[15:0], want[33], want[32]);
          end
          errors++;
        end
        pair_index++;
      end

      line = int'(wo_line);
      column = int'(wo_col);
      m = line / 2 + 2;
      group = column / 4;
      lane = column % 4;
      // the bottom flush steps read no new row and are reported apart
      edge_group = m >= (height + 1) / 2;
      word = (group + 1) / 2;
      if (word > width / 8 - 1) word = width / 8 - 1;
      newest = -1;
      for (int macro = 0; macro < 3; macro++) begin
        int t;
        int row;
        row = macro == 0 ? (m < (height + 1) / 2 ? m : (height + 1) / 2 - 1) : (m < height / 2 ? m : height / 2 - 1);
        address = ((row / 4) % 2) * 256 + (row % 4) * 64 + word;
        t = read_time[macro][address][group + 1 - 2 * word];
        if (t > newest && t > cycle - 200) newest = t;
      end
      group_read[lane] = newest;
      group_odd[lane] = wo_odd_valid;
      // the bound holds without stalls, so runs with back-pressure only compare values
      if (lane == 3 && kernel == 0 && ready_percent == 0) begin
        for (int l = 0; l < 4; l++) begin
          int latency;
          latency = cycle + OUTPUT_STAGE + group_odd[l] - group_read[l];
          if (group_read[l] < 0 && !edge_group) begin
            $display("ERROR cycle %0d: no level-1 read found for line %0d col %0d", cycle, line, column - lane + l);
            errors++;
          end else if (group_read[l] >= 0) begin
            latency_checked++;
            if (edge_group && latency > worst_edge_latency) worst_edge_latency = latency;
            if (!edge_group && group == width / 4 - 1 && latency > worst_last_latency) worst_last_latency = latency;
            if (!edge_group && latency > worst_latency) worst_latency = latency;
            if (!edge_group && latency > LATENCY_LIMIT) begin
              if (errors < 20) $display("ERROR cycle %0d: latency %0d at line %0d col %0d", cycle, latency, line,
                                        column - lane + l);
              errors++;
            end
          end
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) folder = "build/wavelet/w64_97";
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 0;
    if (!$value$plusargs("refill=%d", refill_delay)) refill_delay = 0;
    if (!$value$plusargs("watchdog=%d", watchdog_limit)) watchdog_limit = 20000;
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/coefficients.hex"}, coefficients);
    $readmemh({folder, "/expected.hex"}, expected);
    comp_count = parameter_at(0);
    if (comp_count < 1 || comp_count > 8) $fatal(1, "FAIL: no vectors in %s", folder);
    set_wavelet = '0;
    set_wavelet_valid = 1'b0;
    slot_full = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (comp = 0; comp < comp_count; comp++) begin
      load_component(comp);
      clear_reads();
      set_wavelet_valid = 1'b1;
      start_cycle = cycle;
      last_progress = cycle;
      while (!set_release) begin
        @(posedge clk);
        if (cycle - last_progress > watchdog_limit) begin
          $display("ERROR: watchdog, no progress for %0d cycles in component %0d (pair %0d of %0d)",
                   watchdog_limit, comp, pair_index, pair_count);
          $fatal(1, "FAIL %s", folder);
        end
      end
      end_cycle = cycle;
      set_wavelet_valid = 1'b0;
      // the last slot releases may follow the set release, and the next load resets the slot flags
      do @(posedge clk); while (busy);
      if (pair_index != pair_count) begin
        $display("ERROR: component %0d ended after %0d of %0d pairs", comp, pair_index, pair_count);
        errors++;
      end
      total_samples += longint'(width) * longint'(height);
      total_cycles += longint'(end_cycle - start_cycle);
      $display("component %0d: %0dx%0d x0 %0d kernel %0d, %0d cycles, %0.4f samples per cycle", comp, width,
               height, x0, kernel, end_cycle - start_cycle,
               real'(width * height) / real'(end_cycle - start_cycle));
    end
    $display("FIGURE wavelet_samples_per_cycle %0.4f", real'(total_samples) / real'(total_cycles));
    $display("FIGURE wavelet_worst_latency %0d (%0d samples checked, limit %0d)", worst_latency, latency_checked,
             LATENCY_LIMIT);
    $display("FIGURE wavelet_worst_last_group_latency %0d (last column group of every line)", worst_last_latency);
    $display("FIGURE wavelet_worst_edge_latency %0d (bottom flush steps, not asserted)", worst_edge_latency);
    if (errors != 0) $fatal(1, "FAIL %s: %0d errors", folder, errors);
    $display("PASS %s", folder);
    $finish;
  end

endmodule
