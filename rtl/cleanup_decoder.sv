module cleanup_decoder
  import htj2k_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  block_desc_t  desc,
  output logic         buf_release,
  output logic         buf_release_id,
  output logic         mel_rd_req,
  output logic         mel_rd_buf,
  output logic [8:0]   mel_rd_addr,
  input  logic         mel_rd_gnt,
  input  logic         mel_rd_valid,
  input  logic [31:0]  mel_rd_data,
  output logic         vlc_rd_req,
  output logic         vlc_rd_buf,
  output logic [8:0]   vlc_rd_addr,
  input  logic         vlc_rd_gnt,
  input  logic         vlc_rd_valid,
  input  logic [31:0]  vlc_rd_data,
  output logic         magsgn_rd_req,
  output logic         magsgn_rd_buf,
  output logic [8:0]   magsgn_rd_addr,
  input  logic         magsgn_rd_valid,
  input  logic [31:0]  magsgn_rd_data,
  output logic         cw_valid,
  input  logic         cw_ready,
  output logic         cw_qrow,
  output logic [5:0]   cw_pair,
  output logic [127:0] cw_data,
  output logic         cw_last,
  output block_desc_t  cw_desc,
  output logic         error,
  output logic         busy
);

  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  logic gated_clk;
  logic clock_enable;
  logic activity;
  logic magsgn_busy;
  logic [3:0] settle;

  // block of the significance loop
  logic running;
  logic zero_mode;
  logic [1:0] phase;
  logic quad_row;
  logic [4:0] pair;
  logic [4:0] last_pair_index;
  logic [4:0] desc_last_pair;
  logic two_rows;
  logic second_missing;
  logic [2:0] last_columns;
  logic [2:0] height;
  logic [4:0] limit;
  logic pair_error;
  logic [3:0] rho_first;
  logic [3:0] rho_second;

  logic [1:0] block_count;
  logic [1:0] record_count;
  logic accept;
  logic advance;
  logic last_pair;
  logic last_row;
  logic pair_end;

  assign desc_ready = ~running & (block_count != 2'd2);
  assign desc_last_pair = 5'((desc.width - 8'd1) >> 2);
  assign accept = desc_valid & desc_ready;
  assign last_row = ~two_rows | quad_row;

  // stream readers of the loop
  logic [11:0] suffix_start;
  logic [11:0] segment_last;
  logic streams_start;
  logic streams_stop;

  assign suffix_start = desc.lcup - desc.scup;
  assign segment_last = desc.lcup - 12'd1;
  assign streams_start = accept & ~desc.zero;
  assign streams_stop = pair_end & last_pair & last_row;

  logic [5:0] mel_window;
  logic [5:0] mel_count;
  logic mel_overrun;
  logic [2:0] mel_consume;
  logic [15:0] vlc_bits;
  logic vlc_available;
  logic [4:0] vlc_bits_valid;
  logic vlc_take;

  mel_reader u_mel_reader (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(streams_start),
    .stop(streams_stop),
    .segment_buf(desc.buf_id),
    .first_byte(suffix_start),
    .length(desc.scup),
    .rd_req(mel_rd_req),
    .rd_buf(mel_rd_buf),
    .rd_addr(mel_rd_addr),
    .rd_gnt(mel_rd_gnt),
    .rd_valid(mel_rd_valid),
    .rd_data(mel_rd_data),
    .consume(mel_consume),
    .window(mel_window),
    .count(mel_count),
    .overrun(mel_overrun)
  );

  vlc_reader u_vlc_reader (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(streams_start),
    .stop(streams_stop),
    .segment_buf(desc.buf_id),
    .last_byte_index(segment_last),
    .length(desc.scup),
    .rd_req(vlc_rd_req),
    .rd_buf(vlc_rd_buf),
    .rd_addr(vlc_rd_addr),
    .rd_gnt(vlc_rd_gnt),
    .rd_valid(vlc_rd_valid),
    .rd_data(vlc_rd_data),
    .take(vlc_take),
    .bits(vlc_bits),
    .available(vlc_available),
    .bits_valid(vlc_bits_valid)
  );

  // significance loop: quad A, quad B, then the pair's U-VLC
  logic mel_valid;
  logic mel_symbol;
  logic mel_symbol_overrun;
  logic mel_take;
  logic window_ready;
  logic quad_active;
  logic [2:0] context_code;
  logic [3:0] rho;
  logic [4:0] u_first;
  logic [4:0] u_second;
  logic vlc_overrun;
  logic record_space;

  assign record_space = record_count != 2'd2;
  assign quad_active = running & ~zero_mode & ((phase == 2'd0) | ((phase == 2'd1) & ~(last_pair & second_missing)));

  always_comb begin
    advance = 1'b0;
    if (running) begin
      if (phase == 2'd2) begin
        advance = record_space & (zero_mode | window_ready);
      end else begin
        advance = zero_mode | (window_ready & mel_valid);
      end
    end
  end

  assign mel_take = advance & quad_active & (context_code == 3'd0);
  assign pair_end = advance & (phase == 2'd2);

  mel_decoder u_mel_decoder (
    .clk(gated_clk),
    .rst_n(rst_n),
    .clear(accept),
    .window(mel_window),
    .count(mel_count),
    .overrun(mel_overrun),
    .consume(mel_consume),
    .take(mel_take),
    .symbol_valid(mel_valid),
    .symbol(mel_symbol),
    .symbol_overrun(mel_symbol_overrun)
  );

  quad_context u_quad_context (
    .clk(gated_clk),
    .rst_n(rst_n),
    .clear(accept),
    .advance(advance),
    .phase(phase),
    .quad_row(quad_row),
    .pair(pair),
    .last_pair(last_pair),
    .rho(rho),
    .context_code(context_code)
  );

  vlc_decoder u_vlc_decoder (
    .clk(gated_clk),
    .rst_n(rst_n),
    .clear(accept),
    .advance(advance),
    .phase(phase),
    .quad_active(quad_active),
    .context_code(context_code),
    .mel_symbol(mel_symbol),
    .reader_bits(vlc_bits),
    .reader_available(vlc_available),
    .reader_valid(vlc_bits_valid),
    .reader_take(vlc_take),
    .window_ready(window_ready),
    .rho(rho),
    .u_first(u_first),
    .u_second(u_second),
    .overrun(vlc_overrun)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      zero_mode <= 1'b0;
      phase <= 2'd0;
      quad_row <= 1'b0;
      pair <= 5'd0;
      last_pair <= 1'b0;
      last_pair_index <= 5'd0;
      two_rows <= 1'b0;
      second_missing <= 1'b0;
      last_columns <= 3'd0;
      height <= 3'd0;
      limit <= 5'd0;
      pair_error <= 1'b0;
      rho_first <= 4'd0;
      rho_second <= 4'd0;
    end else if (accept) begin
      running <= 1'b1;
      zero_mode <= desc.zero;
      phase <= 2'd0;
      quad_row <= 1'b0;
      pair <= 5'd0;
      last_pair <= desc_last_pair == 5'd0;
      last_pair_index <= desc_last_pair;
      two_rows <= desc.height > 3'd2;
      second_missing <= (desc.width[1:0] == 2'd1) | (desc.width[1:0] == 2'd2);
      last_columns <= {1'b0, desc.width[1:0] - 2'd1} + 3'd1;
      height <= desc.height;
      limit <= 5'd16 - {1'b0, desc.zblk};
      pair_error <= 1'b0;
    end else if (advance) begin
      if (phase == 2'd0) begin
        rho_first <= rho;
      end
      if (phase == 2'd1) begin
        rho_second <= rho;
      end
      if (mel_take && mel_symbol_overrun) begin
        pair_error <= 1'b1;
      end
      if (phase == 2'd2) begin
        phase <= 2'd0;
        pair_error <= 1'b0;
        if (last_pair) begin
          pair <= 5'd0;
          last_pair <= last_pair_index == 5'd0;
          quad_row <= 1'b1;
          if (last_row) begin
            running <= 1'b0;
          end
        end else begin
          pair <= pair + 5'd1;
          last_pair <= pair + 5'd1 == last_pair_index;
        end
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // significance outside the block
  logic row_inside;
  logic [3:1] column_inside;
  logic [3:0] first_mask;
  logic [3:0] second_mask;
  logic outside;

  assign row_inside = quad_row ? (height == 3'd4) : (height >= 3'd2);

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      column_inside[k] = ~last_pair | (3'(k) < last_columns);
    end
  end

  assign first_mask = {row_inside & column_inside[1], column_inside[1], row_inside, 1'b1};
  assign second_mask = {row_inside & column_inside[3], column_inside[3], row_inside & column_inside[2], column_inside[2]};
  assign outside = ((rho_first & ~first_mask) != 4'd0) | ((rho_second & ~second_mask) != 4'd0);

  // pair records towards the MagSgn stage
  localparam int unsigned RECORD_BITS = 32;

  logic [RECORD_BITS-1:0] record_in;
  logic [RECORD_BITS-1:0] record_queue [2];
  logic [RECORD_BITS-1:0] record_head;
  logic record_ready;
  logic record_pop;
  logic record_push;

  assign record_push = pair_end;
  assign record_in = {last_pair & last_row, last_pair, quad_row, pair, rho_first, rho_second, u_first, u_second,
                      pair_error | vlc_overrun | outside, limit};
  assign record_head = record_queue[0];
  assign record_pop = (record_count != 2'd0) & record_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 2'd0;
    end else begin
      record_count <= record_count + 2'(record_push) - 2'(record_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_pop) begin
      record_queue[0] <= (record_push && record_count == 2'd1) ? record_in : record_queue[1];
      if (record_push && record_count == 2'd2) begin
        record_queue[1] <= record_in;
      end
    end else if (record_push) begin
      if (record_count == 2'd0) begin
        record_queue[0] <= record_in;
      end else begin
        record_queue[1] <= record_in;
      end
    end
  end

  // blocks between the loop and the MagSgn stage
  block_desc_t block_queue [2];
  block_desc_t block_head;
  logic block_pop;
  logic stream_started;
  logic magsgn_start;
  logic block_end;
  logic block_error;

  assign block_head = block_queue[0];
  assign block_pop = block_end;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= 2'd0;
    end else begin
      block_count <= block_count + 2'(accept) - 2'(block_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (block_pop) begin
      block_queue[0] <= (accept && block_count == 2'd1) ? desc : block_queue[1];
      if (accept && block_count == 2'd2) begin
        block_queue[1] <= desc;
      end
    end else if (accept) begin
      if (block_count == 2'd0) begin
        block_queue[0] <= desc;
      end else begin
        block_queue[1] <= desc;
      end
    end
  end

  // the MagSgn stream of a block starts once the previous block has left the stage
  assign magsgn_start = (block_count != 2'd0) & ~stream_started & ~block_head.zero;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_started <= 1'b0;
    end else if (block_end) begin
      stream_started <= 1'b0;
    end else if (block_count != 2'd0) begin
      stream_started <= 1'b1;
    end
  end

  logic [63:0] magsgn_window;
  logic [6:0] magsgn_count;
  logic magsgn_overrun;
  logic [6:0] magsgn_consume;

  magsgn_reader u_magsgn_reader (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(magsgn_start),
    .stop(block_end),
    .segment_buf(block_head.buf_id),
    .end_byte(block_head.lcup - block_head.scup),
    .rd_req(magsgn_rd_req),
    .rd_buf(magsgn_rd_buf),
    .rd_addr(magsgn_rd_addr),
    .rd_valid(magsgn_rd_valid),
    .rd_data(magsgn_rd_data),
    .consume(magsgn_consume),
    .window(magsgn_window),
    .count(magsgn_count),
    .overrun(magsgn_overrun)
  );

  magsgn_decoder u_magsgn_decoder (
    .clk(gated_clk),
    .rst_n(rst_n),
    .record_valid(record_count != 2'd0),
    .record_ready(record_ready),
    .record_last(record_head[31]),
    .record_row_last(record_head[30]),
    .record_qrow(record_head[29]),
    .record_pair(record_head[28:24]),
    .record_rho_first(record_head[23:20]),
    .record_rho_second(record_head[19:16]),
    .record_u_first(record_head[15:11]),
    .record_u_second(record_head[10:6]),
    .record_error(record_head[5]),
    .record_limit(record_head[4:0]),
    .stream_ready(stream_started),
    .window(magsgn_window),
    .count(magsgn_count),
    .overrun(magsgn_overrun),
    .consume(magsgn_consume),
    .block_desc(block_head),
    .block_end(block_end),
    .block_error(block_error),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_qrow(cw_qrow),
    .cw_pair(cw_pair),
    .cw_data(cw_data),
    .cw_last(cw_last),
    .cw_desc(cw_desc),
    .busy(magsgn_busy)
  );

  // block results
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_release <= 1'b0;
      buf_release_id <= 1'b0;
      error <= 1'b0;
    end else begin
      buf_release <= block_end & ~block_head.zero;
      if (block_end) begin
        buf_release_id <= block_head.buf_id;
      end
      error <= block_end & block_error;
    end
  end

  assign busy = running | (block_count != 2'd0) | cw_valid;

  // unit clock
  assign activity = desc_valid | busy | magsgn_busy | buf_release | error;
  assign clock_enable = activity | (settle != 4'd0);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // the readers run on after a block, so the clock is held for a while after the last activity; the count is on
  // the free clock, so that it also opens the gate in a reset that a simulator holds from time zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= SETTLE_CYCLES;
    end else if (activity) begin
      settle <= SETTLE_CYCLES;
    end else begin
      settle <= settle - 4'(settle != 4'd0);
    end
  end

  // a descriptor or a read return must find the unit clock running
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   clock_enable || !(desc_valid | mel_rd_valid | vlc_rd_valid | magsgn_rd_valid))
    else $error("cleanup_decoder: input event with the unit clock stopped");
  /* verilator lint_on SYNCASYNCNET */

endmodule
