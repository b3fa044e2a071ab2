module wavelet_scheduler
  import htj2k_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  tile_set_t   set_wavelet,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        set_wavelet_valid,
  input  logic        set_release,
  output logic        busy,
  output logic        waiting,

  output logic        st_rd_valid,
  output logic [2:0]  st_rd_macro,
  output logic [8:0]  st_rd_addr,
  input  logic [31:0] slot_full,
  output logic        slot_release,
  output logic [3:0]  slot_release_sb,
  output logic        slot_release_slot,

  input  logic        wo_credit,

  output logic        route_valid,
  output logic        route_ram,
  output logic [1:0]  route_stream,
  output logic [1:0]  route_fill,
  output logic [1:0]  route_lane0,
  output logic [1:0]  route_lane1,

  output logic        slot_present,
  output logic        slot_valid,
  output logic        slot_high_row,
  output logic        slot_which,
  output logic [1:0]  slot_low_source,
  output logic        slot_low_present,
  output logic        slot_high_present,
  output logic [15:0] slot_low_step,
  output logic [15:0] slot_high_step,
  output logic [4:0]  slot_context,
  output logic [7:0]  slot_modes,
  output logic        kernel,

  output logic [5:0]  buffer_read_index,

  output logic [1:0]  ram_en,
  output logic [1:0]  ram_we,
  output logic [8:0]  ram_addr0,
  output logic [8:0]  ram_addr1,
  output logic [1:0]  ram_wsource0,
  output logic [1:0]  ram_wsource1,
  output logic        ram_state_select,
  output logic        ram_ll_select,

  output logic        lane_present,
  output logic        lane_valid,
  output logic        lane_load,
  output logic        lane_save,
  output logic [7:0]  lane_modes,
  output logic [1:0]  lane_index,

  output logic        out_wo,
  output logic        out_odd_valid,
  output logic [11:0] out_line,
  output logic [8:0]  out_col,
  output logic        out_last,
  output logic        out_even_write,
  output logic        out_odd_write,
  output logic [5:0]  out_even_index,
  output logic [5:0]  out_odd_index,
  output logic        out_pack,
  output logic [1:0]  out_lane
);

  // a window is the cycle in which its command is formed, and the command leaves from a register a cycle later
  localparam int RING = 8;
  localparam int DEPTH = 34;
  localparam int W_READ0 = 0;
  localparam int W_READ = 4;
  localparam int W_SLOT = 8;
  localparam int W_STATE_READ = 17;
  localparam int W_LANE = 19;
  localparam int W_STATE_WRITE = 25;
  localparam int W_OUT = 27;
  localparam int W_SINK = 30;

  localparam logic [1:0] SOURCE_STORE = 2'd0;
  localparam logic [1:0] SOURCE_BUFFER = 2'd1;
  localparam logic [1:0] SOURCE_AREA = 2'd2;
  localparam logic [1:0] SOURCE_WAIT = 2'd3;

  localparam logic [1:0] SINK_NONE = 2'd0;
  localparam logic [1:0] SINK_BUFFER = 2'd1;
  localparam logic [1:0] SINK_AREA = 2'd2;
  localparam logic [1:0] SINK_WAIT = 2'd3;

  typedef struct packed {
    logic [2:0]  level;
    logic signed [12:0] group;
    logic [10:0] step;
    logic [3:0]  item;
    logic [1:0]  low_present;
    logic [1:0]  high_present;
    logic [7:0]  hmode0;
    logic [7:0]  hmode1;
    logic [3:0]  lane;
    logic [7:0]  vmode;
    logic        load;
    logic        save;
    logic        emit_even;
    logic        emit_odd;
    logic [1:0]  source;
    logic [1:0]  sink_even;
    logic [1:0]  sink_odd;
    logic        last;
    logic        pass0;
    logic        mirror;
    logic        keep;
  } unit_t;

  // geometry of each level, taken from the parameter set while idle and held for the component

  typedef enum logic [2:0] {
    IDLE, SETUP, NEED, SWEEP, DRAIN, PASS_END, FINISH
  } phase_t;
  phase_t phase;

  logic [12:0] ll_start [8];
  logic [12:0] ll_end [8];
  logic [11:0] rows_prev [8];
  logic [11:0] rows_low [8];
  logic [11:0] rows_high [8];
  logic signed [12:0] group_first [8];
  logic signed [12:0] group_last [8];
  logic        odd_x0_word;

  for (genvar k = 1; k <= 5; k++) begin : g_geometry
    logic [12:0] start;
    logic [12:0] finish;
    logic [11:0] previous;
    logic [11:0] low;
    logic [11:0] high;

    always_ff @(posedge clk) begin
      if (phase == IDLE) begin
        start <= {1'b0, set_wavelet.x0} >> (k - 1);
        finish <= ({1'b0, set_wavelet.x0} + {3'b000, set_wavelet.width}) >> (k - 1);
        previous <= 12'((13'(set_wavelet.height) + 13'((1 << (k - 1)) - 1)) >> (k - 1));
        low <= 12'((13'(set_wavelet.height) + 13'((1 << k) - 1)) >> k);
        high <= 12'((13'(set_wavelet.height) + 13'((1 << (k - 1)) - 1)) >> k);
      end
    end

    assign ll_start[k] = start;
    assign ll_end[k] = finish;
    assign rows_prev[k] = previous;
    assign rows_low[k] = low;
    assign rows_high[k] = high;
    assign group_first[k] = $signed({2'b00, start[12:2]});
    assign group_last[k] = $signed({2'b00, finish[12:2]}) - (finish[1:0] == 2'd0 ? 13'sd1 : 13'sd0);
  end

  // level codes 0, 6 and 7 have no geometry
  for (genvar k = 0; k < 8; k++) begin : g_no_level
    if (k == 0 || k > 5) begin : g_zero
      assign ll_start[k] = '0;
      assign ll_end[k] = '0;
      assign rows_prev[k] = '0;
      assign rows_low[k] = '0;
      assign rows_high[k] = '0;
      assign group_first[k] = '0;
      assign group_last[k] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      odd_x0_word <= set_wavelet.x0[4];
      kernel <= set_wavelet.kernel;
    end
  end

  function automatic logic [7:0] boundary_modes(input logic signed [13:0] j, input logic signed [13:0] j0,
                                                input logic signed [13:0] jl, input logic odd_start,
                                                input logic odd_end);
    logic [7:0] modes;
    modes = 8'd0;
    if (j == j0 && !odd_start) modes[1:0] = 2'd1;
    if (j == jl && odd_end) modes[1:0] = 2'd2;
    if (j == j0 + 14'sd1 && odd_start) modes[3:2] = 2'd1;
    if (j == jl + 14'sd1 && !odd_end) modes[3:2] = 2'd2;
    if (j == j0 + 14'sd1 && !odd_start) modes[5:4] = 2'd1;
    if (j == jl + 14'sd1 && odd_end) modes[5:4] = 2'd2;
    if (j == j0 + 14'sd2 && odd_start) modes[7:6] = 2'd1;
    if (j == jl + 14'sd2 && !odd_end) modes[7:6] = 2'd2;
    return modes;
  endfunction

  // component, pass and sweep control

  logic [8:0]  pass_index;
  logic        pass0;
  logic [2:0]  sweep_level;
  logic [2:0]  setup_level;
  logic [10:0] lo [1:5];
  logic [10:0] hi [1:5];
  logic [10:0] done_step [1:5];
  logic [5:0]  active;
  logic        last_pass;
  logic [10:0] step_count [8];
  logic [31:0] need_mask;
  logic [15:0] release_mask;
  logic [15:0] release_slot;
  logic        release_pending;
  logic [3:0]  release_index;
  logic [4:0]  release_delay;
  logic        unit_issue;
  logic [DEPTH-1:0] decided;
  logic        in_flight;
  logic        final_seen;
  logic signed [12:0] cursor [1:5];

  for (genvar k = 0; k < 8; k++) begin : g_steps
    if (k >= 1 && k <= 5) begin : g_level
      assign step_count[k] = 11'(rows_low[k]) + 11'd2;
    end else begin : g_zero
      assign step_count[k] = '0;
    end
  end

  // pass ranges by level code, levels 0, 6 and 7 read as zero
  logic [10:0] level_lo [8];
  logic [10:0] level_hi [8];
  logic [10:0] level_done [8];
  logic signed [12:0] level_cursor [8];
  logic [7:0]  level_active;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      level_lo[k] = '0;
      level_hi[k] = '0;
      level_done[k] = '0;
      level_cursor[k] = '0;
    end
    for (int k = 1; k <= 5; k++) begin
      level_lo[k] = lo[k];
      level_hi[k] = hi[k];
      level_done[k] = done_step[k];
      level_cursor[k] = cursor[k];
    end
  end

  assign level_active = {2'b00, active};

  assign in_flight = |decided;
  assign busy = phase != IDLE;
  // in pass 0 the mask holds the previous sweep's level for a cycle after entering NEED
  logic need_settled;
  logic need_met;

  assign need_settled = !pass0 || active[5:1] == 5'(1 << (sweep_level - 3'd1));
  assign need_met = need_settled && (slot_full & need_mask) == need_mask;
  assign waiting = phase == NEED && need_settled && !need_met;

  // stripe of a subband read in the current pass, and whether its last row is read now
  function automatic logic [10:0] subband_rows(input logic [10:0] low, input logic [10:0] high, input int o);
    if (o == 0 || o == 1) return low;
    return high;
  endfunction

  logic [15:0] band_used;
  logic [15:0] band_slot;
  logic [15:0] band_ends;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      int k;
      int o;
      logic [10:0] rows;
      logic [10:0] top;
      logic [10:0] stripe_last;
      k = b == 15 ? 5 : b / 3 + 1;
      o = b == 15 ? 0 : b % 3 + 1;
      rows = subband_rows(11'(rows_low[k]), 11'(rows_high[k]), o);
      top = hi[k] < rows - 11'd1 ? hi[k] : rows - 11'd1;
      stripe_last = {lo[k][10:2], 2'b11} < rows - 11'd1 ? {lo[k][10:2], 2'b11} : rows - 11'd1;
      band_used[b] = active[k] && lo[k] <= hi[k] && lo[k] < rows;
      band_slot[b] = lo[k][2];
      band_ends[b] = band_used[b] && top == stripe_last;
    end
  end

  always_comb begin
    need_mask = '0;
    for (int b = 0; b < 16; b++) begin
      if (band_used[b]) need_mask[2 * b + band_slot[b]] = 1'b1;
    end
  end

  // next pass ranges, one level per cycle
  logic [10:0] consumed_top;
  logic [10:0] next_hi;
  logic        level_consumes;

  always_comb begin
    logic [2:0] k;
    logic [2:0] below;
    logic [10:0] wanted;
    k = setup_level;
    below = setup_level - 3'd1;
    wanted = '0;
    consumed_top = level_hi[below] < 11'(rows_low[below]) - 11'd1 ? level_hi[below] : 11'(rows_low[below]) - 11'd1;
    level_consumes = level_active[below] && level_lo[below] <= consumed_top && level_lo[below] <= level_hi[below];
    next_hi = level_done[k];
    if (level_consumes) begin
      wanted = (consumed_top >> 1) + 11'd2;
      if (wanted > step_count[k] - 11'd1) wanted = step_count[k] - 11'd1;
      if (wanted > next_hi || level_done[k] == 11'h7FF) next_hi = wanted;
    end
  end

  // visit selection

  logic        visit_valid;
  logic [2:0]  visit_level;
  logic signed [12:0] visit_group;
  logic [10:0] visit_step;
  logic [5:0]  level_left;
  logic [2:0]  chosen_level;
  logic        chosen_valid;

  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      level_left[k] = active[k] && lo[k] <= hi[k] && cursor[k] <= group_last[k];
    end
    level_left[0] = 1'b0;
    chosen_valid = 1'b0;
    chosen_level = 3'd1;
    for (int k = 2; k <= 5; k++) begin
      logic due;
      due = !level_left[k - 1] || ((cursor[k] <<< 1) - 13'sd2 <= cursor[k - 1]);
      if (level_left[k] && due) begin
        chosen_valid = 1'b1;
        chosen_level = 3'(k);
      end
    end
    if (!chosen_valid && level_left[1]) begin
      chosen_valid = 1'b1;
      chosen_level = 3'd1;
    end
  end


  // candidate unit, registered ahead of the decision

  unit_t fresh_unit;
  unit_t unit;
  logic  unit_ready;
  logic signed [13:0] pair0;
  logic signed [13:0] pair1;
  logic signed [13:0] h_j0;
  logic signed [13:0] h_jl;
  logic signed [13:0] low_first;
  logic signed [13:0] low_end;
  logic signed [13:0] high_first;
  logic signed [13:0] high_end;
  logic [11:0] v_rows;
  logic signed [13:0] v_jl;
  logic        low_row;
  logic        high_row;
  logic [11:0] even_row;
  logic [11:0] odd_row;
  logic [1:0]  low_source;
  logic [1:0]  even_sink;
  logic [1:0]  odd_sink;
  logic        mirror;

  always_comb begin
    logic [2:0] k;
    logic [2:0] above;
    logic [2:0] below;
    k = visit_level == 3'd0 ? 3'd1 : visit_level;
    above = k + 3'd1;
    below = k - 3'd1;
    pair0 = 14'(visit_group) * 14'sd2 + 14'sd2;
    pair1 = pair0 + 14'sd1;
    h_j0 = $signed({1'b0, ll_start[k]}) >>> 1;
    h_jl = ($signed({1'b0, ll_end[k]}) - 14'sd1) >>> 1;
    low_first = ($signed({1'b0, ll_start[k]}) + 14'sd1) >>> 1;
    low_end = ($signed({1'b0, ll_end[k]}) + 14'sd1) >>> 1;
    high_first = h_j0;
    high_end = $signed({1'b0, ll_end[k]}) >>> 1;
    v_rows = rows_prev[k];
    v_jl = ($signed({2'b00, v_rows}) - 14'sd1) >>> 1;
    low_row = 12'(visit_step) < rows_low[k];
    high_row = 12'(visit_step) < rows_high[k];
    even_row = 12'(visit_step) * 12'd2 - 12'd4;
    odd_row = even_row + 12'd1;

    // the last level-1 group lies past the row end and lifts mirrored inputs, which it reads in its own visit
    mirror = k == 1 && visit_group == group_last[1];

    // low input of the L rows
    if (k == 5) begin
      low_source = SOURCE_STORE;
    end else if (pass0) begin
      low_source = SOURCE_AREA;
    end else if (11'(visit_step >> 1) + 11'd2 >= level_lo[above] && 11'(visit_step >> 1) + 11'd2 <= level_hi[above]
                 && level_active[above]) begin
      low_source = SOURCE_BUFFER;
    end else begin
      low_source = SOURCE_WAIT;
    end

    // where the emitted LL rows go
    if (k == 1) begin
      even_sink = SINK_NONE;
      odd_sink = SINK_NONE;
    end else if (pass0) begin
      even_sink = SINK_AREA;
      odd_sink = SINK_AREA;
    end else begin
      even_sink = 11'(even_row) >= level_lo[below] && 11'(even_row) <= level_hi[below] ? SINK_BUFFER : SINK_WAIT;
      odd_sink = 11'(odd_row) >= level_lo[below] && 11'(odd_row) <= level_hi[below] ? SINK_BUFFER : SINK_WAIT;
    end

    fresh_unit = '0;
    fresh_unit.level = 3'(k);
    fresh_unit.group = visit_group;
    fresh_unit.step = visit_step;
    fresh_unit.item[0] = low_row && pair0 >= h_j0 && pair0 <= h_jl + 14'sd2;
    fresh_unit.item[1] = high_row && pair0 >= h_j0 && pair0 <= h_jl + 14'sd2;
    fresh_unit.item[2] = low_row && pair1 >= h_j0 && pair1 <= h_jl + 14'sd2;
    fresh_unit.item[3] = high_row && pair1 >= h_j0 && pair1 <= h_jl + 14'sd2;
    fresh_unit.low_present[0] = mirror || (pair0 >= low_first && pair0 < low_end);
    fresh_unit.low_present[1] = mirror || (pair1 >= low_first && pair1 < low_end);
    fresh_unit.high_present[0] = mirror || (pair0 >= high_first && pair0 < high_end);
    fresh_unit.high_present[1] = mirror || (pair1 >= high_first && pair1 < high_end);
    fresh_unit.hmode0 = mirror ? 8'd0 : boundary_modes(pair0, h_j0, h_jl, ll_start[k][0], ll_end[k][0]);
    fresh_unit.hmode1 = mirror ? 8'd0 : boundary_modes(pair1, h_j0, h_jl, ll_start[k][0], ll_end[k][0]);
    for (int s = 0; s < 4; s++) begin
      logic signed [14:0] column;
      column = 15'(visit_group) * 15'sd4 + 15'(s);
      fresh_unit.lane[s] = visit_group != group_first[k] - 13'sd1 && column >= $signed({2'b00, ll_start[k]})
                           && column < $signed({2'b00, ll_end[k]});
    end
    fresh_unit.vmode = boundary_modes($signed({3'b000, visit_step}), 14'sd0, v_jl, 1'b0, v_rows[0]);
    fresh_unit.load = visit_step == level_lo[k] && visit_step != 11'd0;
    fresh_unit.save = visit_step == level_hi[k];
    fresh_unit.emit_even = visit_step >= 11'd2 && even_row < v_rows;
    fresh_unit.emit_odd = visit_step >= 11'd2 && odd_row < v_rows;
    fresh_unit.source = low_source;
    fresh_unit.sink_even = even_sink;
    fresh_unit.sink_odd = odd_sink;
    fresh_unit.last = k == 1 && last_pass && visit_group == group_last[1] && visit_step == hi[1];
    fresh_unit.pass0 = pass0;
    fresh_unit.mirror = mirror;
    // the group before the last one leaves its LL1 entries full for the last group to read again
    fresh_unit.keep = k == 1 && visit_group == group_last[1] - 13'sd1;
  end

  // buffer entries: LL1 0..31, LL2 32..47, LL3 48..55, LL4 56..63
  function automatic logic [5:0] buffer_index(input int level, input logic [1:0] row, input logic [2:0] column);
    case (level)
      1: return {1'b0, row, column};
      2: return {2'b10, row[0], column};
      3: return {3'b110, column};
      default: return {3'b111, column};
    endcase
  endfunction

  logic [1:0] buffer_state [64];
  logic [63:0] fresh_consume;
  logic [63:0] fresh_produce;
  logic [63:0] consume_need;
  logic [63:0] produce_need;
  logic        buffer_ok;

  always_comb begin
    logic [2:0] pair;
    logic [2:0] column;
    fresh_consume = '0;
    fresh_produce = '0;
    pair = '0;
    column = '0;
    if (fresh_unit.source == SOURCE_BUFFER) begin
      for (int s = 0; s < 2; s++) begin
        pair = s == 0 ? pair0[2:0] : pair1[2:0];
        if (fresh_unit.mirror) pair = ~pair;
        if (fresh_unit.item[2 * s] && fresh_unit.low_present[s]) begin
          fresh_consume[buffer_index(int'(fresh_unit.level), fresh_unit.step[1:0], pair)] = 1'b1;
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      column = {visit_group[0], 2'(s)};
      if (fresh_unit.lane[s] && fresh_unit.emit_even && fresh_unit.sink_even == SINK_BUFFER) begin
        fresh_produce[buffer_index(int'(fresh_unit.level) - 1, even_row[1:0], column)] = 1'b1;
      end
      if (fresh_unit.lane[s] && fresh_unit.emit_odd && fresh_unit.sink_odd == SINK_BUFFER) begin
        fresh_produce[buffer_index(int'(fresh_unit.level) - 1, odd_row[1:0], column)] = 1'b1;
      end
    end
  end

  // the visit changes only at a decision, so the candidate of the cycle after one is stale
  always_ff @(posedge clk) begin
    unit <= fresh_unit;
    consume_need <= fresh_consume;
    produce_need <= fresh_produce;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_ready <= 1'b0;
    end else begin
      unit_ready <= phase == SWEEP && visit_valid && !unit_issue;
    end
  end

  always_comb begin
    buffer_ok = 1'b1;
    for (int e = 0; e < 64; e++) begin
      if (consume_need[e] && buffer_state[e] != 2'd1) buffer_ok = 1'b0;
      if (produce_need[e] && buffer_state[e] == 2'd1) buffer_ok = 1'b0;
    end
  end

  // memory reservations, bit i is the cycle i after now
  logic [DEPTH-1:0] reserve0;
  logic [DEPTH-1:0] reserve1;
  logic [DEPTH-1:0] claim0;
  logic [DEPTH-1:0] claim1;
  logic        memory_ok;
  logic        level5_unit;

  assign level5_unit = value_reads(unit.level, odd_x0_word);

  always_comb begin
    claim0 = '0;
    claim1 = '0;
    if ((unit.source == SOURCE_AREA || unit.source == SOURCE_WAIT) && (unit.item[0] || unit.item[2])) begin
      if (unit.source == SOURCE_AREA) claim0[level5_unit ? W_READ0 + 2 : W_READ + 1] = 1'b1;
      else claim1[level5_unit ? W_READ0 + 2 : W_READ + 1] = 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      if (unit.lane[s] && unit.load) begin
        if (unit.level == 3'd1) claim0[W_STATE_READ + s] = 1'b1;
        else claim1[W_STATE_READ + s] = 1'b1;
      end
      if (unit.lane[s] && unit.save) begin
        if (unit.level == 3'd1) claim0[W_STATE_WRITE + s] = 1'b1;
        else claim1[W_STATE_WRITE + s] = 1'b1;
      end
    end
    if (|unit.lane && unit.emit_even && unit.sink_even == SINK_AREA) claim0[W_SINK] = 1'b1;
    if (|unit.lane && unit.emit_odd && unit.sink_odd == SINK_AREA) claim0[W_SINK + 1] = 1'b1;
    if (|unit.lane && unit.emit_even && unit.sink_even == SINK_WAIT) claim1[W_SINK] = 1'b1;
    if (|unit.lane && unit.emit_odd && unit.sink_odd == SINK_WAIT) claim1[W_SINK + 1] = 1'b1;
    memory_ok = !(|(claim0 & reserve0)) && !(|(claim1 & reserve1));
  end

  // spacing: four cycles between units, eight before a level-5 unit
  logic [3:0] since_unit;
  logic       spacing_ok;
  logic       credit_ok;

  assign spacing_ok = level5_unit ? since_unit >= 4'd8 : since_unit >= 4'd4;
  assign unit_issue = phase == SWEEP && visit_valid && unit_ready && spacing_ok && memory_ok && buffer_ok
                      && credit_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_unit <= 4'd15;
    end else begin
      if (unit_issue) since_unit <= 4'd1;
      else if (since_unit != 4'd15) since_unit <= since_unit + 4'd1;
    end
  end

  // a level-1 unit that emits sends one column group, which the output stage has room for
  localparam int CREDIT_BITS = $clog2(OUTPUT_GROUPS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic emits_group;

  assign emits_group = unit.level == 3'd1 && unit.emit_even && |unit.lane;
  assign credit_ok = !emits_group || credits != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(OUTPUT_GROUPS);
    end else begin
      credits <= credits + CREDIT_BITS'(wo_credit) - CREDIT_BITS'(unit_issue && emits_group);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve0 <= '0;
      reserve1 <= '0;
      decided <= '0;
    end else begin
      reserve0 <= (reserve0 | (unit_issue ? claim0 : '0)) >> 1;
      reserve1 <= (reserve1 | (unit_issue ? claim1 : '0)) >> 1;
      decided <= {decided[DEPTH-2:0], unit_issue};
    end
  end

  // descriptor ring and the pointer of each window

  unit_t ring [RING];
  logic [2:0] ring_write;
  logic [2:0] pointer_read0;
  logic [2:0] pointer_read;
  logic [2:0] pointer_slot;
  logic [2:0] pointer_state_read;
  logic [2:0] pointer_lane;
  logic [2:0] pointer_state_write;
  logic [2:0] pointer_out;
  logic [2:0] pointer_sink;

  always_ff @(posedge clk) begin
    if (unit_issue) ring[ring_write] <= unit;
  end

  // decided[i] is the unit decided i + 1 cycles ago; a window starts at offset >= 1
  function automatic logic [1:0] phase_of(input logic [DEPTH-1:0] bits, input int offset);
    logic [1:0] result;
    result = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (bits[offset + s - 1]) result = 2'(s);
    end
    return result;
  endfunction

  function automatic logic present_in(input logic [DEPTH-1:0] bits, input int offset, input int span);
    logic result;
    result = 1'b0;
    for (int s = 0; s < span; s++) begin
      result = result | bits[offset + s - 1];
    end
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
      pointer_read0 <= '0;
      pointer_read <= '0;
      pointer_slot <= '0;
      pointer_state_read <= '0;
      pointer_lane <= '0;
      pointer_state_write <= '0;
      pointer_out <= '0;
      pointer_sink <= '0;
    end else begin
      if (unit_issue) ring_write <= ring_write + 3'd1;
      if (decided[W_READ0 + 2]) pointer_read0 <= pointer_read0 + 3'd1;
      if (decided[W_READ + 2]) pointer_read <= pointer_read + 3'd1;
      if (decided[W_SLOT + 2]) pointer_slot <= pointer_slot + 3'd1;
      if (decided[W_STATE_READ + 2]) pointer_state_read <= pointer_state_read + 3'd1;
      if (decided[W_LANE + 2]) pointer_lane <= pointer_lane + 3'd1;
      if (decided[W_STATE_WRITE + 2]) pointer_state_write <= pointer_state_write + 3'd1;
      if (decided[W_OUT + 2]) pointer_out <= pointer_out + 3'd1;
      if (decided[W_SINK + 2]) pointer_sink <= pointer_sink + 3'd1;
    end
  end

  // store reads

  unit_t read_unit;
  unit_t read0_unit;
  logic [1:0] read_phase;
  logic [1:0] read0_phase;
  logic       read_here;
  logic       read0_issue;

  // the first value read of a unit is formed in its decision cycle, from the candidate
  assign read_unit = ring[pointer_read];
  assign read0_issue = !(decided[0] || decided[1] || decided[2]);
  assign read0_unit = read0_issue ? unit : ring[pointer_read0];
  assign read_here = present_in(decided, W_READ, 4);
  assign read_phase = phase_of(decided, W_READ);
  assign read0_phase = decided[0] ? 2'd1 : (decided[1] ? 2'd2 : (decided[2] ? 2'd3 : 2'd0));

  // orientation 0 reads LL5, otherwise HL, LH, HH
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [11:0] store_word(input unit_t u, input int o, input logic which, output logic [1:0] lane,
                                             output logic present);
    int k;
    logic signed [13:0] pair;
    logic signed [13:0] first;
    logic signed [13:0] relative;
    logic [8:0] word;
    logic [1:0] row;
    logic       slot;
    logic [2:0] macro;
    logic [8:0] address;
    k = int'(u.level);
    // the mirrored inputs lie in the word of the group before
    pair = 14'(u.group) * 14'sd2 + (u.mirror ? 14'sd0 : 14'sd2) + 14'(which);
    if (o == 0 || o == 2) first = ($signed({1'b0, ll_start[k]}) + 14'sd1) >>> 1;
    else first = $signed({1'b0, ll_start[k]}) >>> 1;
    relative = pair - first;
    present = 1'b0;
    if (o == 0) present = u.item[{which, 1'b0}] && u.low_present[which];
    if (o == 1) present = u.item[{which, 1'b0}] && u.high_present[which];
    if (o == 2) present = u.item[{which, 1'b1}] && u.low_present[which];
    if (o == 3) present = u.item[{which, 1'b1}] && u.high_present[which];
    word = 9'(relative >>> 2);
    lane = relative[1:0];
    // a low input at pair jl + 1 + which is L(jl - which), a high one H(jl - 1 - which)
    if (u.mirror) lane = o == 0 || o == 2 ? 2'(3 - which) : 2'(2 - which);
    row = u.step[1:0];
    slot = u.step[2];
    if (o == 0) begin
      macro = 3'd3;
      address = 9'd480 + {4'd0, slot, 4'd0} + {5'd0, row, 2'd0} + word;
    end else if (k == 1) begin
      macro = 3'(o - 1);
      address = {slot, row, 6'd0} + word;
    end else begin
      macro = 3'(3 + o - 1);
      case (k)
        2: address = 9'd0 + {1'b0, slot, 7'd0} + {2'd0, row, 5'd0} + word;
        3: address = 9'd256 + {2'd0, slot, 6'd0} + {3'd0, row, 4'd0} + word;
        4: address = 9'd384 + {3'd0, slot, 5'd0} + {4'd0, row, 3'd0} + word;
        default: address = 9'd448 + {4'd0, slot, 4'd0} + {5'd0, row, 2'd0} + word;
      endcase
    end
    return {macro, address};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // levels 4 (when x0 / 16 is odd) and 5 can need two words for a pair of columns
  function automatic logic value_reads(input logic [2:0] level, input logic odd_word);
    return level == 3'd5 || (level == 3'd4 && odd_word);
  endfunction

  unit_t      read_ram_unit;
  logic       read_valid;
  logic       read_issued;
  logic [2:0] read_macro;
  logic [8:0] read_addr;
  logic       read_ram;
  logic [1:0] read_stream;
  logic [1:0] read_fill;
  logic [1:0] read_lane0;
  logic [1:0] read_lane1;

  // which read a unit makes at index 0..7 of its read windows
  always_comb begin
    logic [11:0] located0;
    logic [11:0] located1;
    logic [1:0]  lane0;
    logic [1:0]  lane1;
    logic        present0;
    logic        present1;
    unit_t       u;
    logic [2:0]  index;
    logic        here;
    int o;
    int which;
    located0 = '0;
    located1 = '0;
    lane0 = '0;
    lane1 = '0;
    present0 = 1'b0;
    present1 = 1'b0;
    read_valid = 1'b0;
    read_macro = '0;
    read_addr = '0;
    read_ram = 1'b0;
    read_stream = '0;
    read_fill = '0;
    read_lane0 = '0;
    read_lane1 = '0;
    read_ram_unit = read_unit;
    read_issued = 1'b1;
    here = 1'b0;
    u = read_unit;
    index = {1'b1, read_phase};
    if (read_here) begin
      here = 1'b1;
    end else if (value_reads(read0_unit.level, odd_x0_word)) begin
      here = 1'b1;
      u = read0_unit;
      index = {1'b0, read0_phase};
      read_issued = !read0_issue || unit_issue;
    end
    read_ram_unit = u;
    o = -2;
    which = 0;
    if (here && value_reads(u.level, odd_x0_word)) begin
      // one value per cycle, each from its own word
      case (index)
        3'd0: begin o = 2; which = 0; end
        3'd1: begin o = 3; which = 0; end
        3'd2: begin o = u.level == 3'd5 ? 0 : -1; which = 0; end
        3'd3: begin o = 1; which = 0; end
        3'd4: begin o = 2; which = 1; end
        3'd5: begin o = 3; which = 1; end
        3'd6: begin o = u.level == 3'd5 ? 0 : -2; which = 1; end
        default: begin o = 1; which = 1; end
      endcase
    end else if (here && index[2]) begin
      // both pairs from one word: HH at 4, lows from memory at 5, LH at 6, HL at 7
      case (index[1:0])
        2'd0: o = 3;
        2'd1: o = -1;
        2'd2: o = 2;
        default: o = 1;
      endcase
      which = 2;
    end
    if (o == -1) begin
      read_ram = 1'b1;
      read_stream = 2'd0;
      read_fill[0] = u.item[0] && u.low_present[0] && (u.source == SOURCE_AREA || u.source == SOURCE_WAIT);
      read_fill[1] = u.item[2] && u.low_present[1] && (u.source == SOURCE_AREA || u.source == SOURCE_WAIT);
      read_lane0 = 2'(pair_low(u, 1'b0));
      read_lane1 = 2'(pair_low(u, 1'b1));
      read_valid = |read_fill;
    end else if (o >= 0 && which == 2) begin
      located0 = store_word(u, o, 1'b0, lane0, present0);
      located1 = store_word(u, o, 1'b1, lane1, present1);
      read_valid = present0 || present1;
      read_macro = present0 ? located0[11:9] : located1[11:9];
      read_addr = present0 ? located0[8:0] : located1[8:0];
      read_stream = 2'(o);
      read_fill = {present1, present0};
      read_lane0 = lane0;
      read_lane1 = lane1;
    end else if (o >= 0) begin
      located0 = store_word(u, o, 1'(which), lane0, present0);
      read_valid = present0;
      read_macro = located0[11:9];
      read_addr = located0[8:0];
      read_stream = 2'(o);
      read_fill = which == 0 ? {1'b0, present0} : {present0, 1'b0};
      read_lane0 = lane0;
      read_lane1 = lane0;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [13:0] pair_of(input unit_t u, input logic which);
    return 14'(u.group) * 14'sd2 + (u.mirror ? 14'sd0 : 14'sd2) + 14'(which);
  endfunction

  // the mirror of pair 8n + i is pair 8n - 1 - i, because a level-1 row ends at a multiple of 16 columns
  function automatic logic [2:0] pair_low(input unit_t u, input logic which);
    logic [2:0] pair;
    pair = {u.group[1:0] + 2'd1, which};
    return u.mirror ? ~pair : pair;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // store reads and their routing leave from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_rd_valid <= 1'b0;
      route_valid <= 1'b0;
    end else begin
      st_rd_valid <= read_valid && read_issued && !read_ram;
      route_valid <= read_valid && read_issued;
    end
  end

  always_ff @(posedge clk) begin
    st_rd_macro <= read_macro;
    st_rd_addr <= read_addr;
    route_ram <= read_ram;
    route_stream <= read_stream;
    route_fill <= read_fill;
    route_lane0 <= read_lane0;
    route_lane1 <= read_lane1;
  end

  // slot commands for the dequantizer and the horizontal stage

  unit_t slot_unit;
  logic [1:0] slot_index;
  logic       next_slot_present;
  logic       next_slot_valid;
  logic       next_slot_high_row;
  logic       next_slot_which;
  logic [1:0] next_slot_low_source;
  logic       next_slot_low_present;
  logic       next_slot_high_present;
  logic [15:0] next_slot_low_step;
  logic [15:0] next_slot_high_step;
  logic [4:0] next_slot_context;
  logic [7:0] next_slot_modes;
  logic [5:0] next_buffer_read_index;
  logic       slot_keep;

  assign slot_unit = ring[pointer_slot];
  assign slot_index = phase_of(decided, W_SLOT);
  assign next_slot_present = present_in(decided, W_SLOT, 4);

  always_comb begin
    int k;
    logic high_row_slot;
    logic which;
    logic [3:0] base;
    k = int'(slot_unit.level);
    // each step of a unit lifts the H row first, so the last store read of a step is the HL word
    high_row_slot = !slot_index[0];
    which = slot_index[1];
    base = 4'(3 * (k - 1));
    next_slot_valid = next_slot_present && slot_unit.item[{slot_index[1], ~slot_index[0]}];
    next_slot_high_row = high_row_slot;
    next_slot_which = which;
    next_slot_low_present = slot_unit.low_present[which];
    next_slot_high_present = slot_unit.high_present[which];
    next_slot_modes = which ? slot_unit.hmode1 : slot_unit.hmode0;
    if (high_row_slot) begin
      next_slot_low_source = 2'd0;
      next_slot_low_step = set_wavelet.step[base + 4'd1];
      next_slot_high_step = set_wavelet.step[base + 4'd2];
    end else begin
      next_slot_low_source = k == 5 ? 2'd0 : (slot_unit.source == SOURCE_BUFFER ? 2'd2 : 2'd1);
      next_slot_low_step = set_wavelet.step[k == 5 ? 4'd15 : base + 4'd1];
      next_slot_high_step = set_wavelet.step[base];
    end
    if (slot_unit.pass0) begin
      next_slot_context = {2'b00, high_row_slot, slot_unit.step[1:0]};
    end else begin
      case (k)
        1: next_slot_context = {2'b00, high_row_slot, slot_unit.step[1:0]};
        2: next_slot_context = {3'b010, high_row_slot, slot_unit.step[0]};
        3: next_slot_context = {4'b0110, high_row_slot};
        4: next_slot_context = {4'b0111, high_row_slot};
        default: next_slot_context = {4'b1000, high_row_slot};
      endcase
    end
    next_buffer_read_index = buffer_index(k, slot_unit.step[1:0], pair_low(slot_unit, which));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_present <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      slot_present <= next_slot_present;
      slot_valid <= next_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_high_row <= next_slot_high_row;
    slot_which <= next_slot_which;
    slot_low_source <= next_slot_low_source;
    slot_low_present <= next_slot_low_present;
    slot_high_present <= next_slot_high_present;
    slot_low_step <= next_slot_low_step;
    slot_high_step <= next_slot_high_step;
    slot_context <= next_slot_context;
    slot_modes <= next_slot_modes;
    buffer_read_index <= next_buffer_read_index;
    slot_keep <= slot_unit.keep;
  end

  // state reads two cycles ahead of the vertical stage

  unit_t state_read_unit;
  logic [1:0] state_read_lane;
  logic       state_read_here;

  assign state_read_unit = ring[pointer_state_read];
  assign state_read_lane = phase_of(decided, W_STATE_READ);
  assign state_read_here = present_in(decided, W_STATE_READ, 4);

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [8:0] state_address(input unit_t u, input logic [1:0] lane);
    int k;
    logic [12:0] column;
    logic [8:0] relative;
    k = int'(u.level);
    column = 13'(u.group * 4) + 13'(lane);
    relative = 9'(column - ll_start[k]);
    case (k)
      1: return relative;
      2: return relative;
      3: return 9'd256 + relative;
      4: return 9'd384 + relative;
      default: return 9'd448 + relative;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // lanes at the vertical stage

  /* verilator lint_off UNUSEDSIGNAL */
  unit_t lane_unit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] next_lane_index;
  logic       next_lane_present;

  assign lane_unit = ring[pointer_lane];
  assign next_lane_index = phase_of(decided, W_LANE);
  assign next_lane_present = present_in(decided, W_LANE, 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_present <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      lane_present <= next_lane_present;
      lane_valid <= next_lane_present && lane_unit.lane[next_lane_index];
    end
  end

  always_ff @(posedge clk) begin
    lane_index <= next_lane_index;
    lane_load <= lane_unit.load;
    lane_save <= lane_unit.save;
    lane_modes <= lane_unit.vmode;
  end

  unit_t state_write_unit;
  logic [1:0] state_write_lane;
  logic       state_write_here;

  assign state_write_unit = ring[pointer_state_write];
  assign state_write_lane = phase_of(decided, W_STATE_WRITE);
  assign state_write_here = present_in(decided, W_STATE_WRITE, 4);

  // outputs of the vertical stage

  /* verilator lint_off UNUSEDSIGNAL */
  unit_t out_unit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] out_index;
  logic       out_here;

  assign out_unit = ring[pointer_out];
  assign out_index = phase_of(decided, W_OUT);
  assign out_here = present_in(decided, W_OUT, 4);

  logic        next_out_wo;
  logic        next_out_odd_valid;
  logic [11:0] next_out_line;
  logic [8:0]  next_out_col;
  logic        next_out_last;
  logic        next_out_even_write;
  logic        next_out_odd_write;
  logic [5:0]  next_out_even_index;
  logic [5:0]  next_out_odd_index;
  logic        next_out_pack;
  logic [1:0]  next_out_lane;

  always_comb begin
    logic lane_ok;
    logic [12:0] column;
    logic [2:0] word_lane;
    lane_ok = out_here && out_unit.lane[out_index];
    column = 13'(out_unit.group * 4) + 13'(out_index);
    word_lane = {out_unit.group[0], out_index};
    next_out_lane = out_index;
    next_out_wo = lane_ok && out_unit.level == 3'd1 && out_unit.emit_even;
    next_out_odd_valid = out_unit.emit_odd;
    next_out_line = 12'(out_unit.step) * 12'd2 - 12'd4;
    next_out_col = 9'(column - ll_start[1]);
    next_out_last = out_unit.last && out_index == 2'd3;
    next_out_even_write = lane_ok && out_unit.emit_even && out_unit.sink_even == SINK_BUFFER;
    next_out_odd_write = lane_ok && out_unit.emit_odd && out_unit.sink_odd == SINK_BUFFER;
    next_out_even_index = buffer_index(int'(out_unit.level) - 1, next_out_line[1:0], word_lane);
    next_out_odd_index = buffer_index(int'(out_unit.level) - 1, next_out_line[1:0] + 2'd1, word_lane);
    next_out_pack = out_here && (out_unit.sink_even == SINK_AREA || out_unit.sink_even == SINK_WAIT
                                 || out_unit.sink_odd == SINK_AREA || out_unit.sink_odd == SINK_WAIT);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wo <= 1'b0;
      out_even_write <= 1'b0;
      out_odd_write <= 1'b0;
      out_pack <= 1'b0;
    end else begin
      out_wo <= next_out_wo;
      out_even_write <= next_out_even_write;
      out_odd_write <= next_out_odd_write;
      out_pack <= next_out_pack;
    end
  end

  always_ff @(posedge clk) begin
    out_odd_valid <= next_out_odd_valid;
    out_line <= next_out_line;
    out_col <= next_out_col;
    out_last <= next_out_last;
    out_even_index <= next_out_even_index;
    out_odd_index <= next_out_odd_index;
    out_lane <= next_out_lane;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  unit_t sink_unit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] sink_index;
  logic       sink_here;

  assign sink_unit = ring[pointer_sink];
  assign sink_index = phase_of(decided, W_SINK);
  assign sink_here = present_in(decided, W_SINK, 4);

  // word of an LL row kept in memory: pass 0 areas in u_ram0, waiting rows in u_ram1
  function automatic logic [8:0] row_word(input int produced_level, input logic signed [12:0] first,
                                          input logic signed [13:0] group, input logic [1:0] row, input logic waiting);
    logic [8:0] q;
    q = 9'(group - 14'(first));
    if (waiting) return produced_level == 4 ? 9'd480 + q : 9'd500 + q;
    return {q[5:0], produced_level[0] ? 1'b0 : 1'b1, row};
  endfunction

  // memory commands of the next cycle, which leave from registers
  logic [1:0] next_ram_en;
  logic [1:0] next_ram_we;
  logic [8:0] next_ram_addr0;
  logic [8:0] next_ram_addr1;
  logic [1:0] next_ram_wsource0;
  logic [1:0] next_ram_wsource1;
  logic       next_ram_state_select;
  logic       next_ram_ll_select;

  always_comb begin
    logic [8:0]  address;
    logic [13:0] pair;
    logic        odd;
    logic [1:0]  sink;
    logic        emit;
    logic [1:0]  row;
    address = '0;
    pair = '0;
    odd = 1'b0;
    sink = SINK_NONE;
    emit = 1'b0;
    row = '0;
    next_ram_en = '0;
    next_ram_we = '0;
    next_ram_addr0 = '0;
    next_ram_addr1 = '0;
    next_ram_wsource0 = '0;
    next_ram_wsource1 = '0;
    next_ram_state_select = 1'b0;
    next_ram_ll_select = 1'b0;

    // low values of the L rows
    if (read_ram && read_valid && read_issued) begin
      pair = pair_of(read_ram_unit, !(read_ram_unit.item[0] && read_ram_unit.low_present[0]));
      address = row_word(int'(read_ram_unit.level) + 1, group_first[read_ram_unit.level + 3'd1], $signed(pair) >>> 2, read_ram_unit.step[1:0],
                         read_ram_unit.source == SOURCE_WAIT);
      if (read_ram_unit.source == SOURCE_AREA) begin
        next_ram_en[0] = 1'b1;
        next_ram_addr0 = address;
      end else begin
        next_ram_en[1] = 1'b1;
        next_ram_addr1 = address;
        next_ram_ll_select = 1'b1;
      end
    end

    if (state_read_here && state_read_unit.lane[state_read_lane] && state_read_unit.load) begin
      if (state_read_unit.level == 3'd1) begin
        next_ram_en[0] = 1'b1;
        next_ram_addr0 = state_address(state_read_unit, state_read_lane);
      end else begin
        next_ram_en[1] = 1'b1;
        next_ram_addr1 = state_address(state_read_unit, state_read_lane);
        next_ram_state_select = 1'b1;
      end
    end

    if (state_write_here && state_write_unit.lane[state_write_lane] && state_write_unit.save) begin
      if (state_write_unit.level == 3'd1) begin
        next_ram_en[0] = 1'b1;
        next_ram_we[0] = 1'b1;
        next_ram_addr0 = state_address(state_write_unit, state_write_lane);
        next_ram_wsource0 = 2'd0;
      end else begin
        next_ram_en[1] = 1'b1;
        next_ram_we[1] = 1'b1;
        next_ram_addr1 = state_address(state_write_unit, state_write_lane);
        next_ram_wsource1 = 2'd0;
      end
    end

    if (sink_here && sink_index <= 2'd1 && |sink_unit.lane) begin
      odd = sink_index[0];
      sink = odd ? sink_unit.sink_odd : sink_unit.sink_even;
      emit = odd ? sink_unit.emit_odd : sink_unit.emit_even;
      row = {sink_unit.step[0], odd};
      if (emit && sink == SINK_AREA) begin
        next_ram_en[0] = 1'b1;
        next_ram_we[0] = 1'b1;
        next_ram_addr0 = row_word(int'(sink_unit.level), group_first[sink_unit.level], 14'(sink_unit.group), row, 1'b0);
        next_ram_wsource0 = odd ? 2'd2 : 2'd1;
      end
      if (emit && sink == SINK_WAIT) begin
        next_ram_en[1] = 1'b1;
        next_ram_we[1] = 1'b1;
        next_ram_addr1 = row_word(int'(sink_unit.level), group_first[sink_unit.level], 14'(sink_unit.group), row, 1'b1);
        next_ram_wsource1 = odd ? 2'd2 : 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en <= '0;
      ram_we <= '0;
    end else begin
      ram_en <= next_ram_en;
      ram_we <= next_ram_we;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr0 <= next_ram_addr0;
    ram_addr1 <= next_ram_addr1;
    ram_wsource0 <= next_ram_wsource0;
    ram_wsource1 <= next_ram_wsource1;
    ram_state_select <= next_ram_state_select;
    ram_ll_select <= next_ram_ll_select;
  end

  // buffer bookkeeping: 0 empty, 1 full, 2 claimed

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 64; e++) buffer_state[e] <= 2'd0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (unit_issue && consume_need[e] && !unit.keep) buffer_state[e] <= 2'd2;
      end
      if (slot_valid && slot_low_source == 2'd2 && slot_low_present && !slot_keep) begin
        buffer_state[buffer_read_index] <= 2'd0;
      end
      if (out_even_write) buffer_state[out_even_index] <= 2'd1;
      if (out_odd_write) buffer_state[out_odd_index] <= 2'd1;
    end
  end

  // pass sequencing

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pass_index <= '0;
      pass0 <= 1'b0;
      sweep_level <= '0;
      setup_level <= '0;
      active <= '0;
      last_pass <= 1'b0;
      visit_valid <= 1'b0;
      visit_level <= '0;
      visit_group <= '0;
      visit_step <= '0;
      final_seen <= 1'b0;
      release_pending <= 1'b0;
      release_mask <= '0;
      release_slot <= '0;
      release_index <= '0;
      release_delay <= '0;
      slot_release <= 1'b0;
      slot_release_sb <= '0;
      slot_release_slot <= 1'b0;
      for (int k = 1; k <= 5; k++) begin
        lo[k] <= '0;
        hi[k] <= '0;
        done_step[k] <= '1;
        cursor[k] <= '0;
      end
    end else begin
      slot_release <= 1'b0;

      // releases of the finished pass, once its last reads cannot be issued again
      if (release_pending) begin
        if (release_delay != 5'd0) begin
          release_delay <= release_delay - 5'd1;
        end else begin
          if (release_mask[release_index]) begin
            slot_release <= 1'b1;
            slot_release_sb <= release_index;
            slot_release_slot <= release_slot[release_index];
          end
          release_index <= release_index + 4'd1;
          if (release_index == 4'd15) release_pending <= 1'b0;
        end
      end

      // the output stage releases the set when the component's last beat has left
      if (set_release) final_seen <= 1'b1;

      case (phase)
        IDLE: begin
          if (set_wavelet_valid) begin
            phase <= SETUP;
            pass_index <= '0;
            pass0 <= 1'b1;
            final_seen <= 1'b0;
            for (int k = 1; k <= 5; k++) done_step[k] <= '1;
            setup_level <= 3'd1;
          end
        end

        SETUP: begin
          if (setup_level == 3'd1) begin
            lo[1] <= {pass_index, 2'b00};
            hi[1] <= {pass_index, 2'b11} < step_count[1] - 11'd1 ? {pass_index, 2'b11} : step_count[1] - 11'd1;
            done_step[1] <= {pass_index, 2'b11} < step_count[1] - 11'd1 ? {pass_index, 2'b11} : step_count[1] - 11'd1;
            last_pass <= {pass_index, 2'b11} >= step_count[1] - 11'd1;
            active[1] <= 1'b1;
            active[5:2] <= 4'b1111;
            setup_level <= 3'd2;
          end else begin
            for (int k = 2; k <= 5; k++) begin
              if (setup_level == 3'(k)) begin
                lo[k] <= done_step[k] + 11'd1;
                hi[k] <= next_hi;
                done_step[k] <= next_hi;
              end
            end
            if (setup_level == 3'd5) begin
              phase <= NEED;
              sweep_level <= 3'd5;
            end else begin
              setup_level <= setup_level + 3'd1;
            end
          end
        end

        NEED: begin
          // pass 0 runs one level per sweep, later passes all levels at once
          if (pass0) begin
            for (int k = 1; k <= 5; k++) active[k] <= k == int'(sweep_level);
          end
          for (int k = 1; k <= 5; k++) cursor[k] <= group_first[k] - 13'sd1;
          if (need_met) phase <= SWEEP;
        end

        SWEEP: begin
          if (!visit_valid) begin
            if (chosen_valid) begin
              visit_valid <= 1'b1;
              visit_level <= chosen_level;
              visit_group <= level_cursor[chosen_level];
              visit_step <= level_lo[chosen_level];
            end else begin
              phase <= pass0 || last_pass ? DRAIN : PASS_END;
            end
          end else if (unit_issue) begin
            if (visit_step == level_hi[visit_level]) begin
              visit_valid <= 1'b0;
              for (int k = 1; k <= 5; k++) begin
                if (visit_level == 3'(k)) cursor[k] <= cursor[k] + 13'sd1;
              end
            end else begin
              visit_step <= visit_step + 11'd1;
            end
          end
        end

        DRAIN: begin
          if (!in_flight) begin
            if (pass0 && sweep_level != 3'd1) begin
              sweep_level <= sweep_level - 3'd1;
              phase <= NEED;
            end else begin
              for (int k = 1; k <= 5; k++) active[k] <= 1'b1;
              phase <= PASS_END;
            end
          end
        end

        PASS_END: begin
          if (!release_pending) begin
            for (int b = 0; b < 16; b++) begin
              release_mask[b] <= band_ends[b];
              release_slot[b] <= band_slot[b];
            end
            release_pending <= 1'b1;
            release_index <= '0;
            release_delay <= 5'd12;
            for (int k = 1; k <= 5; k++) active[k] <= 1'b1;
            if (last_pass) begin
              phase <= FINISH;
            end else begin
              pass_index <= pass_index + 9'd1;
              pass0 <= 1'b0;
              setup_level <= 3'd1;
              phase <= SETUP;
            end
          end
        end

        FINISH: begin
          if (final_seen && !release_pending && !in_flight) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
