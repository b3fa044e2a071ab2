module block_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [9:0]  tile_width,
  input  logic [11:0] tile_height,
  input  logic [11:0] tile_x0,
  input  logic        advance,
  output logic        cur_valid,
  output logic [2:0]  cur_level,
  output logic [1:0]  cur_orient,
  output logic [7:0]  cur_stripe,
  output logic [8:0]  cur_col_start,
  output logic [7:0]  cur_width,
  output logic [2:0]  cur_height,
  output logic        cur_last_in_stripe,
  output logic        cur_last_in_component,
  input  logic        query,
  input  logic [2:0]  query_level,
  input  logic [1:0]  query_orient,
  input  logic [7:0]  query_stripe,
  input  logic [2:0]  query_column,
  output logic        query_done,
  output logic        query_in_range,
  output logic        query_equal,
  output logic        query_later
);

  import htj2k_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    INIT,
    LEVEL,
    GEOM,
    EXAMINE,
    NEXT_ORIENT,
    STRIPE_PASS,
    NEXT_LEVEL,
    HOLD,
    FINISHED,
    QUERY_GEOM,
    QUERY_PASS,
    QUERY_ANSWER
  } state_t;

  typedef struct packed {
    logic [9:0] pass;
    logic [2:0] level;
    logic [1:0] orient;
    logic [7:0] stripe;
    logic [4:0] column;
    logic [8:0] col_start;
    logic [7:0] width;
    logic [2:0] height;
    logic last_in_stripe;
  } block_t;

  state_t state;

  // tile
  logic [11:0] x0;
  logic [12:0] x1;
  logic [11:0] height;
  logic [5:1][10:0] rows_low;
  logic [9:0] pass_count;

  // position
  logic [9:0] pass;
  logic [2:0] level;
  logic [1:0] orient;
  logic [4:0] column;
  logic fresh_subband;
  logic [5:1][8:0] next_stripe;
  logic [5:1][9:0] first_pass;

  // per level tables over the whole level code, levels 0, 6 and 7 read as zero
  logic [7:0][10:0] level_rows_low;
  logic [7:0][8:0] level_next_stripe;
  logic [7:0][9:0] level_first_pass;

  assign level_rows_low = {22'd0, rows_low, 11'd0};
  assign level_next_stripe = {18'd0, next_stripe, 9'd0};
  assign level_first_pass = {20'd0, first_pass, 10'd0};

  // subband geometry
  logic [11:0] geom_u0;
  logic [11:0] geom_u1;
  logic [10:0] geom_rows;
  logic [4:0] geom_first_column;
  logic [4:0] geom_last_column;
  logic [2:0] geom_level;
  logic [1:0] geom_orient;

  // first pass chain
  logic [12:0] chain_row;
  logic [2:0] chain_level;

  // query
  logic [2:0] held_query_level;
  logic [1:0] held_query_orient;
  logic [7:0] held_query_stripe;
  logic [2:0] held_query_column;
  logic query_return_finished;

  // blocks
  block_t cur;
  block_t nxt;
  logic cur_full;
  logic nxt_full;

  // geometry of the subband under the geometry selector
  logic [11:0] geom_offset;
  logic [12:0] geom_sum_u0;
  logic [13:0] geom_sum_u1;
  logic [12:0] geom_sum_rows;
  logic [11:0] new_u0;
  logic [11:0] new_u1;
  logic [10:0] new_rows;
  logic [11:0] row_offset;
  logic horizontal_high;
  logic vertical_high;

  always_comb begin
    horizontal_high = (geom_orient == ORIENT_HL) || (geom_orient == ORIENT_HH);
    vertical_high = (geom_orient == ORIENT_LH) || (geom_orient == ORIENT_HH);
    geom_offset = horizontal_high ? (12'd1 << (geom_level - 3'd1)) - 12'd1 : (12'd1 << geom_level) - 12'd1;
    row_offset = vertical_high ? (12'd1 << (geom_level - 3'd1)) - 12'd1 : (12'd1 << geom_level) - 12'd1;
    geom_sum_u0 = {1'b0, x0} + {1'b0, geom_offset};
    geom_sum_u1 = {1'b0, x1} + {2'b00, geom_offset};
    geom_sum_rows = {1'b0, height} + {1'b0, row_offset};
    new_u0 = 12'(geom_sum_u0 >> geom_level);
    new_u1 = 12'(geom_sum_u1 >> geom_level);
    new_rows = 11'(geom_sum_rows >> geom_level);
  end

  // block at the current column
  logic [11:0] column_left;
  logic [11:0] column_right;
  logic [11:0] block_left;
  logic [11:0] block_right;
  logic [10:0] stripe_row;
  logic [10:0] rows_left;
  logic stripe_present;
  block_t found;

  always_comb begin
    column_left = {column, 7'd0};
    column_right = column_left + 12'd128;
    block_left = (column == geom_first_column) ? geom_u0 : column_left;
    block_right = (column == geom_last_column) ? geom_u1 : column_right;
    stripe_row = {level_next_stripe[level], 2'b00};
    rows_left = geom_rows - stripe_row;
    stripe_present = stripe_row < geom_rows;
    found.pass = pass;
    found.level = level;
    found.orient = orient;
    found.stripe = level_next_stripe[level][7:0];
    found.column = column;
    found.col_start = 9'(block_left - geom_u0);
    found.width = 8'(block_right - block_left);
    found.height = (rows_left > 11'd4) ? 3'd4 : rows_left[2:0];
    found.last_in_stripe = column == geom_last_column;
  end

  // first pass chain step: row m of level j becomes row clamp(2m - 4) of level j - 1
  logic [13:0] chain_doubled;
  logic [12:0] chain_limit;
  logic [12:0] chain_next;

  always_comb begin
    chain_doubled = {chain_row, 1'b0} - 14'd4;
    chain_limit = {2'b00, level_rows_low[chain_level - 3'd1]} - 13'd1;
    if (chain_doubled[13]) begin
      chain_next = '0;
    end else if (chain_doubled[12:0] > chain_limit) begin
      chain_next = chain_limit;
    end else begin
      chain_next = chain_doubled[12:0];
    end
  end

  // level activity
  logic level_active;
  logic [10:0] level_stripe_row;

  always_comb begin
    level_stripe_row = {level_next_stripe[level], 2'b00};
    level_active = (level_first_pass[level] == pass) && (level_stripe_row < level_rows_low[level]);
  end

  // query against the current block
  logic [4:0] query_full_column;
  logic query_order_valid;
  logic [27:0] query_key;
  logic [27:0] cur_key;

  always_comb begin
    if (held_query_column >= geom_first_column[2:0]) begin
      query_full_column = {geom_first_column[4:3], held_query_column};
    end else begin
      query_full_column = {geom_first_column[4:3] + 2'd1, held_query_column};
    end
    query_order_valid = (held_query_level >= 3'd1) && (held_query_level <= 3'd5) &&
                        ((held_query_level == 3'd5) || (held_query_orient != ORIENT_LL));
    query_key = {chain_row[11:2], 3'd5 - held_query_level, held_query_orient, held_query_stripe, query_full_column};
    cur_key = {cur.pass, 3'd5 - cur.level, cur.orient, cur.stripe, cur.column};
  end

  // outputs
  assign cur_valid = cur_full && ((state == HOLD) || (state == FINISHED));
  assign cur_level = cur.level;
  assign cur_orient = cur.orient;
  assign cur_stripe = cur.stripe;
  assign cur_col_start = cur.col_start;
  assign cur_width = cur.width;
  assign cur_height = cur.height;
  assign cur_last_in_stripe = cur.last_in_stripe;
  assign cur_last_in_component = (state == FINISHED) && !nxt_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cur_full <= 1'b0;
      nxt_full <= 1'b0;
      query_done <= 1'b0;
      query_in_range <= 1'b0;
      query_equal <= 1'b0;
      query_later <= 1'b0;
      pass <= '0;
      level <= '0;
      orient <= '0;
      column <= '0;
      fresh_subband <= 1'b0;
      geom_level <= '0;
      geom_orient <= '0;
      chain_level <= '0;
      query_return_finished <= 1'b0;
      next_stripe <= '0;
      first_pass <= '0;
      chain_row <= '0;
      cur <= '0;
      nxt <= '0;
    end else begin
      query_done <= 1'b0;

      // hand over the looked-ahead block
      if (advance) begin
        cur_full <= nxt_full;
        nxt_full <= 1'b0;
        cur <= nxt;
      end else if (!cur_full && nxt_full) begin
        cur_full <= 1'b1;
        nxt_full <= 1'b0;
        cur <= nxt;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= INIT;
          end
        end

        INIT: begin
          for (int j = 1; j <= 5; j++) begin
            next_stripe[j] <= '0;
            first_pass[j] <= '0;
          end
          pass <= '0;
          level <= 3'd5;
          cur_full <= 1'b0;
          nxt_full <= 1'b0;
          state <= LEVEL;
        end

        LEVEL: begin
          geom_level <= level;
          if (level_active) begin
            orient <= (level == 3'd5) ? ORIENT_LL : ORIENT_HL;
            geom_orient <= (level == 3'd5) ? ORIENT_LL : ORIENT_HL;
            fresh_subband <= 1'b1;
            state <= GEOM;
          end else begin
            state <= NEXT_LEVEL;
          end
        end

        GEOM: begin
          if (fresh_subband) begin
            column <= new_u0[11:7];
          end
          fresh_subband <= 1'b0;
          state <= EXAMINE;
        end

        EXAMINE: begin
          if (!stripe_present) begin
            state <= NEXT_ORIENT;
          end else if (nxt_full && cur_full && !advance) begin
            state <= HOLD;
          end else begin
            nxt <= found;
            nxt_full <= 1'b1;
            if (column == geom_last_column) begin
              state <= NEXT_ORIENT;
            end else begin
              column <= column + 5'd1;
            end
          end
        end

        NEXT_ORIENT: begin
          if (orient == ORIENT_HH) begin
            for (int j = 1; j <= 5; j++) begin
              if (level == 3'(j)) next_stripe[j] <= next_stripe[j] + 9'd1;
            end
            chain_row <= {2'b00, level_next_stripe[level] + 9'd1, 2'b00};
            chain_level <= level;
            state <= STRIPE_PASS;
          end else begin
            orient <= orient + 2'd1;
            geom_orient <= orient + 2'd1;
            fresh_subband <= 1'b1;
            state <= GEOM;
          end
        end

        STRIPE_PASS: begin
          if (chain_level > 3'd1) begin
            chain_row <= chain_next;
            chain_level <= chain_level - 3'd1;
          end else begin
            for (int j = 1; j <= 5; j++) begin
              if (level == 3'(j)) first_pass[j] <= chain_row[11:2];
            end
            state <= NEXT_LEVEL;
          end
        end

        NEXT_LEVEL: begin
          if (level > 3'd1) begin
            level <= level - 3'd1;
            state <= LEVEL;
          end else if (pass + 10'd1 == pass_count) begin
            state <= FINISHED;
          end else begin
            pass <= pass + 10'd1;
            level <= 3'd5;
            state <= LEVEL;
          end
        end

        HOLD: begin
          if (advance || !nxt_full) begin
            geom_level <= level;
            geom_orient <= orient;
            state <= GEOM;
          end else if (query) begin
            query_return_finished <= 1'b0;
            geom_level <= query_level;
            geom_orient <= query_orient;
            state <= QUERY_GEOM;
          end
        end

        FINISHED: begin
          if (start) begin
            state <= INIT;
          end else if (query && !advance) begin
            query_return_finished <= 1'b1;
            geom_level <= query_level;
            geom_orient <= query_orient;
            state <= QUERY_GEOM;
          end
        end

        QUERY_GEOM: begin
          chain_row <= {3'b000, held_query_stripe, 2'b00};
          chain_level <= held_query_level;
          state <= QUERY_PASS;
        end

        QUERY_PASS: begin
          if (chain_level > 3'd1 && query_order_valid) begin
            chain_row <= chain_next;
            chain_level <= chain_level - 3'd1;
          end else begin
            state <= QUERY_ANSWER;
          end
        end

        QUERY_ANSWER: begin
          query_done <= 1'b1;
          query_in_range <= query_order_valid && ({1'b0, held_query_stripe, 2'b00} < geom_rows) &&
                            (query_full_column <= geom_last_column);
          query_equal <= query_key == cur_key;
          query_later <= query_key > cur_key;
          if (query_return_finished) begin
            state <= FINISHED;
          end else begin
            geom_level <= level;
            geom_orient <= orient;
            state <= HOLD;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (start) begin
        state <= INIT;
      end
    end
  end

  // tile, level and geometry registers
  always_ff @(posedge clk) begin
    if (start) begin
      x0 <= tile_x0;
      x1 <= {1'b0, tile_x0} + {3'b000, tile_width};
      height <= tile_height;
    end

    if (state == INIT) begin
      for (int j = 1; j <= 5; j++) begin
        rows_low[j] <= 11'(({1'b0, height} + ((13'd1 << j) - 13'd1)) >> j);
      end
    end

    if (state == LEVEL) begin
      pass_count <= 10'((rows_low[1] + 11'd5) >> 2);
    end

    if ((state == GEOM) || (state == QUERY_GEOM)) begin
      geom_u0 <= new_u0;
      geom_u1 <= new_u1;
      geom_rows <= new_rows;
      geom_first_column <= new_u0[11:7];
      geom_last_column <= 5'((new_u1 - 12'd1) >> 7);
    end

    if (query && ((state == HOLD) || (state == FINISHED))) begin
      held_query_level <= query_level;
      held_query_orient <= query_orient;
      held_query_stripe <= query_stripe;
      held_query_column <= query_column;
    end
  end

endmodule
