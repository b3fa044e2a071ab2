module segment_ingest (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [63:0]              s_axis_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               s_axis_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     s_axis_tlast,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  htj2k_pkg::tile_set_t     set_ingest,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     set_ingest_valid,
  output logic                     set_ingest_done,
  output logic                     wr_en,
  output logic                     wr_buf,
  output logic [8:0]               wr_addr,
  output logic [63:0]              wr_data,
  output logic                     desc_valid,
  input  logic                     desc_ready,
  output htj2k_pkg::block_desc_t   desc,
  input  logic                     buf_release,
  input  logic                     buf_release_id,
  output logic                     error,
  output logic [2:0]               error_class,
  output logic                     busy
);

  import htj2k_pkg::*;

  typedef enum logic [3:0] {
    NEED_SET,
    HEADER,
    CHECK,
    QUERY,
    ACCEPT,
    CONSUME,
    DATA,
    SKIP,
    ZERO,
    PUSH,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    ZERO_BAD_HEADER,
    ZERO_SKIPPED,
    ZERO_OUTSTANDING,
    ZERO_SHORT,
    ZERO_OVERLONG
  } zero_reason_t;

  state_t state;
  state_t consume_next;
  zero_reason_t zero_reason;
  logic dropped;

  logic gated_clk;
  logic clock_enable;

  // held header beat
  logic [63:0] header;
  logic header_last;
  logic [2:0] header_level;
  logic [1:0] header_orient;
  logic [2:0] header_component;
  logic [7:0] header_stripe;
  logic [2:0] header_column;
  logic [4:0] header_zblk;
  logic [11:0] header_lcup;
  logic [11:0] header_scup;
  logic header_bad;
  logic first_block_shape;

  // component
  logic [2:0] component;
  logic component_started;
  logic component_complete;

  // segment
  logic [8:0] beat_count;
  logic [8:0] beat_total;
  logic [1:0] buffer_owned;
  logic segment_buffer;

  // descriptor queue
  block_desc_t queue [2];
  logic [1:0] queue_count;
  logic queue_read;
  logic queue_write;
  logic push_ready;
  logic push;
  block_desc_t push_desc;

  // order
  logic order_start;
  logic order_advance;
  logic order_valid;
  logic [2:0] order_level;
  logic [1:0] order_orient;
  logic [7:0] order_stripe;
  logic [8:0] order_col_start;
  logic [7:0] order_width;
  logic [2:0] order_height;
  logic order_last_in_stripe;
  logic order_last_in_component;
  logic order_query;
  logic query_done;
  logic query_in_range;
  logic query_equal;
  logic query_later;

  assign clock_enable = s_axis_tvalid || (state != NEED_SET) || (queue_count != 2'd0) || (buffer_owned != 2'b00) ||
                        set_ingest_valid || error;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  block_order u_block_order (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(order_start),
    .tile_width(set_ingest.width),
    .tile_height(set_ingest.height),
    .tile_x0(set_ingest.x0),
    .advance(order_advance),
    .cur_valid(order_valid),
    .cur_level(order_level),
    .cur_orient(order_orient),
    .cur_stripe(order_stripe),
    .cur_col_start(order_col_start),
    .cur_width(order_width),
    .cur_height(order_height),
    .cur_last_in_stripe(order_last_in_stripe),
    .cur_last_in_component(order_last_in_component),
    .query(order_query),
    .query_level(header_level),
    .query_orient(header_orient),
    .query_stripe(header_stripe),
    .query_column(header_column),
    .query_done(query_done),
    .query_in_range(query_in_range),
    .query_equal(query_equal),
    .query_later(query_later)
  );

  // header fields
  always_comb begin
    header_level = header[2:0];
    header_orient = header[4:3];
    header_component = header[7:5];
    header_stripe = header[15:8];
    header_column = header[18:16];
    header_zblk = header[23:19];
    header_lcup = header[35:24];
    header_scup = header[47:36];
    header_bad = (header[63:56] != HEADER_MARKER) || (header[55:48] != 8'd0) || header_last ||
                 (header_lcup == 12'd0) || (header_lcup > 12'd2048) || (header_scup < 12'd2) ||
                 (header_scup > header_lcup) || header_zblk[4];
    first_block_shape = (header_level == 3'd5) && (header_orient == ORIENT_LL) && (header_stripe == 8'd0);
  end

  // descriptor of the expected block
  always_comb begin
    push_desc.level = order_level;
    push_desc.orient = order_orient;
    push_desc.component = component;
    push_desc.stripe = order_stripe;
    push_desc.col_start = order_col_start;
    push_desc.width = order_width;
    push_desc.height = order_height;
    push_desc.last_in_stripe = order_last_in_stripe;
    push_desc.last_in_component = order_last_in_component;
    if (state == PUSH) begin
      push_desc.zblk = header_zblk[3:0];
      push_desc.lcup = header_lcup;
      push_desc.scup = header_scup;
      push_desc.buf_id = segment_buffer;
      push_desc.zero = 1'b0;
    end else begin
      push_desc.zblk = '0;
      push_desc.lcup = '0;
      push_desc.scup = '0;
      push_desc.buf_id = 1'b0;
      push_desc.zero = 1'b1;
    end
  end

  assign push_ready = (queue_count != 2'd2) && order_valid;
  assign push = ((state == ZERO) || (state == PUSH)) && push_ready;
  assign order_advance = push;
  assign order_start = (state == NEED_SET) && set_ingest_valid;
  assign order_query = (state == CHECK) && order_valid && !header_bad && (header_component == component);

  // class of the error pulse: the reason of a zeroed code-block plus one, or a dropped packet; the reason is
  // stable in the cycle of the pulse
  assign error_class = dropped ? 3'd6 : 3'(zero_reason) + 3'd1;

  assign s_axis_tready = (state == CONSUME) || (state == DATA) || (state == SKIP);
  assign set_ingest_done = state == FINISH;
  assign busy = (state != NEED_SET) || (queue_count != 2'd0) || (buffer_owned != 2'b00);

  // control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= NEED_SET;
      consume_next <= HEADER;
      zero_reason <= ZERO_BAD_HEADER;
      component <= '0;
      component_started <= 1'b0;
      component_complete <= 1'b0;
      beat_count <= '0;
      beat_total <= '0;
      buffer_owned <= 2'b00;
      segment_buffer <= 1'b0;
      header_last <= 1'b0;
      error <= 1'b0;
      dropped <= 1'b0;
    end else begin
      error <= 1'b0;
      dropped <= 1'b0;

      if (buf_release) begin
        buffer_owned[buf_release_id] <= 1'b0;
      end

      if (push) begin
        component_started <= 1'b1;
        component_complete <= order_last_in_component;
        if (state == ZERO) begin
          error <= 1'b1;
        end
      end

      case (state)
        NEED_SET: begin
          if (set_ingest_valid) begin
            component <= set_ingest.component;
            component_started <= 1'b0;
            component_complete <= 1'b0;
            state <= HEADER;
          end
        end

        HEADER: begin
          if (s_axis_tvalid) begin
            header_last <= s_axis_tlast;
            state <= CHECK;
          end
        end

        CHECK: begin
          if (order_valid) begin
            if (header_bad) begin
              zero_reason <= ZERO_BAD_HEADER;
              state <= ZERO;
            end else if (header_component != component) begin
              if (component_started && first_block_shape) begin
                zero_reason <= ZERO_OUTSTANDING;
                state <= ZERO;
              end else begin
                error <= 1'b1;
                dropped <= 1'b1;
                consume_next <= SKIP;
                state <= CONSUME;
              end
            end else begin
              state <= QUERY;
            end
          end
        end

        QUERY: begin
          if (query_done) begin
            if (!query_in_range) begin
              zero_reason <= ZERO_BAD_HEADER;
              state <= ZERO;
            end else if (query_equal) begin
              state <= ACCEPT;
            end else if (query_later) begin
              zero_reason <= ZERO_SKIPPED;
              state <= ZERO;
            end else begin
              error <= 1'b1;
              dropped <= 1'b1;
              consume_next <= SKIP;
              state <= CONSUME;
            end
          end
        end

        ACCEPT: begin
          if (buffer_owned != 2'b11) begin
            segment_buffer <= buffer_owned[0];
            buffer_owned[buffer_owned[0]] <= 1'b1;
            beat_count <= '0;
            beat_total <= 9'((header_lcup + 12'd7) >> 3);
            consume_next <= DATA;
            state <= CONSUME;
          end
        end

        CONSUME: begin
          state <= consume_next;
        end

        DATA: begin
          if (s_axis_tvalid) begin
            beat_count <= beat_count + 9'd1;
            if (beat_count + 9'd1 == beat_total) begin
              if (s_axis_tlast) begin
                state <= PUSH;
              end else begin
                buffer_owned[segment_buffer] <= 1'b0;
                zero_reason <= ZERO_OVERLONG;
                state <= ZERO;
              end
            end else if (s_axis_tlast) begin
              buffer_owned[segment_buffer] <= 1'b0;
              zero_reason <= ZERO_SHORT;
              state <= ZERO;
            end
          end
        end

        SKIP: begin
          if (s_axis_tvalid && s_axis_tlast) begin
            state <= component_complete ? FINISH : HEADER;
          end
        end

        ZERO: begin
          if (push_ready) begin
            case (zero_reason)
              ZERO_BAD_HEADER: begin
                consume_next <= header_last ? (order_last_in_component ? FINISH : HEADER) : SKIP;
                state <= CONSUME;
              end
              ZERO_SKIPPED: begin
                state <= CHECK;
              end
              ZERO_OUTSTANDING: begin
                state <= order_last_in_component ? FINISH : ZERO;
              end
              ZERO_OVERLONG: begin
                state <= SKIP;
              end
              default: begin
                state <= order_last_in_component ? FINISH : HEADER;
              end
            endcase
          end
        end

        PUSH: begin
          if (push_ready) begin
            state <= order_last_in_component ? FINISH : HEADER;
          end
        end

        FINISH: begin
          state <= NEED_SET;
        end

        default: begin
          state <= NEED_SET;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((state == HEADER) && s_axis_tvalid) begin
      header <= s_axis_tdata;
    end
  end

  // segment write, one beat into both ports of the owned buffer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= (state == DATA) && s_axis_tvalid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((state == DATA) && s_axis_tvalid) begin
      wr_buf <= segment_buffer;
      wr_addr <= {beat_count[7:0], 1'b0};
      wr_data <= s_axis_tdata;
    end
  end

  // descriptor queue
  assign queue_read = desc_valid && desc_ready;
  assign queue_write = push;
  assign desc_valid = queue_count != 2'd0;
  assign desc = queue[0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue[0] <= '0;
      queue[1] <= '0;
    end else begin
      if (queue_read) begin
        queue[0] <= queue[1];
      end
      if (queue_write) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_read)) begin
          queue[0] <= push_desc;
        end else begin
          queue[1] <= push_desc;
        end
      end
      queue_count <= queue_count + 2'(queue_write) - 2'(queue_read);
    end
  end

endmodule
