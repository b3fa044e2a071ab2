module vlc_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic        segment_buf,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] last_byte_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] length,
  output logic        rd_req,
  output logic        rd_buf,
  output logic [8:0]  rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        take,
  output logic [15:0] bits,
  output logic        available,
  output logic [4:0]  bits_valid
);

  localparam int unsigned DEPTH = 2;

  logic active;
  logic [9:0] segment_words;
  logic [1:0] skipped_lanes;
  logic [9:0] words_to_request;
  logic [9:0] words_to_append;
  logic [11:0] bytes_left;
  logic [1:0] inflight;
  logic [1:0] drop;
  logic [1:0] fifo_count;
  logic [43:0] fifo_data [DEPTH];
  logic [7:0] last_byte;
  logic first_word;
  logic [1:0] first_lane;
  logic [47:0] buffer;
  logic [5:0] count;
  logic [5:0] valid_count;

  // word requests, from the segment end down
  logic [2:0] occupancy;
  logic issue;
  logic accept;

  assign skipped_lanes = ~last_byte_index[1:0];
  assign segment_words = 10'((14'(skipped_lanes) + 14'(length) + 14'd3) >> 2);
  assign occupancy = {1'b0, fifo_count} + {1'b0, inflight};
  assign rd_req = active & (words_to_request != 10'd0) & (occupancy < 3'(DEPTH));
  assign issue = rd_req & rd_gnt;
  assign accept = rd_valid & (drop == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_buf <= 1'b0;
      rd_addr <= 9'd0;
    end else if (start) begin
      rd_buf <= segment_buf;
      rd_addr <= last_byte_index[10:2];
    end else if (issue) begin
      rd_addr <= rd_addr - 9'd1;
    end
  end

  // returned words are unstuffed into chunks before they queue: bytes in reading order, high lane first
  logic [31:0] reversed;
  logic [31:0] word;
  logic [2:0] present_lanes;
  logic [2:0] valid_lanes;
  logic [7:0] lane [4];
  logic [3:0] stuffed;
  logic [7:0] lane_bits [4];
  logic [5:0] position [5];
  logic [31:0] chunk;
  logic [5:0] chunk_valid;

  assign reversed = {rd_data[7:0], rd_data[15:8], rd_data[23:16], rd_data[31:24]};
  assign word = first_word ? reversed >> {~first_lane, 3'b000} : reversed;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane[l] = (3'(l) < valid_lanes) ? word[8*l +: 8] : 8'd0;
    end
  end

  // a byte whose low seven bits are ones after a byte above 0x8F carries seven bits
  always_comb begin
    stuffed[0] = (last_byte > 8'h8F) & (lane[0][6:0] == 7'h7F);
    for (int l = 1; l < 4; l++) begin
      stuffed[l] = (lane[l-1] > 8'h8F) & (lane[l][6:0] == 7'h7F);
    end
  end

  always_comb begin
    position[0] = 6'd0;
    for (int l = 0; l < 4; l++) begin
      lane_bits[l] = stuffed[l] ? {1'b0, lane[l][6:0]} : lane[l];
      if (3'(l) >= present_lanes) begin
        position[l+1] = position[l];
      end else begin
        position[l+1] = position[l] + (stuffed[l] ? 6'd7 : 6'd8);
      end
    end
  end

  // lane l starts at 7 l plus the number of eight-bit lanes before it, so each lane needs a shift of 0 to 3 only
  logic [1:0] extra [4];

  always_comb begin
    chunk = 32'd0;
    for (int l = 0; l < 4; l++) begin
      extra[l] = 2'(position[l] - 6'(7 * l));
      chunk = chunk | (({24'd0, lane_bits[l]} << (7 * l)) << extra[l]);
    end
  end

  always_comb begin
    case (valid_lanes)
      3'd1: chunk_valid = position[1];
      3'd2: chunk_valid = position[2];
      3'd3: chunk_valid = position[3];
      3'd4: chunk_valid = position[4];
      default: chunk_valid = 6'd0;
    endcase
  end

  // lane counts of the next returned word are kept ready in flops
  logic [11:0] bytes_after;
  logic [2:0] start_present;

  assign bytes_after = bytes_left - 12'(valid_lanes);
  assign start_present = {1'b0, last_byte_index[1:0]} + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_lanes <= 3'd4;
      valid_lanes <= 3'd0;
    end else if (start) begin
      present_lanes <= start_present;
      valid_lanes <= (12'(start_present) > length) ? length[2:0] : start_present;
    end else if (accept) begin
      present_lanes <= 3'd4;
      valid_lanes <= (bytes_after > 12'd3) ? 3'd4 : bytes_after[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_byte <= 8'd0;
      bytes_left <= 12'd0;
      first_word <= 1'b0;
      first_lane <= 2'd0;
    end else if (start) begin
      last_byte <= 8'd0;
      bytes_left <= length;
      first_word <= 1'b1;
      first_lane <= last_byte_index[1:0];
    end else if (accept) begin
      last_byte <= lane[present_lanes[1:0] - 2'd1];
      bytes_left <= bytes_after;
      first_word <= 1'b0;
    end
  end

  // bit buffer, taken sixteen bits at a time; past the segment it is filled with zeros that are not valid
  logic append;
  logic pop;
  logic [31:0] head_chunk;
  logic [5:0] head_length;
  logic [5:0] head_valid;
  logic [47:0] merged;
  logic [6:0] merged_count;
  logic [6:0] merged_valid;

  assign append = (count <= 6'd16) & ((fifo_count != 2'd0) | (words_to_append == 10'd0));
  assign pop = append & (fifo_count != 2'd0);
  assign head_chunk = (words_to_append == 10'd0) ? 32'd0 : fifo_data[0][31:0];
  assign head_length = (words_to_append == 10'd0) ? 6'd32 : fifo_data[0][37:32];
  assign head_valid = (words_to_append == 10'd0) ? 6'd0 : fifo_data[0][43:38];

  assign merged = buffer | (append ? ({16'd0, head_chunk} << count) : 48'd0);
  assign merged_count = {1'b0, count} + (append ? {1'b0, head_length} : 7'd0);
  assign merged_valid = {1'b0, valid_count} + (append ? {1'b0, head_valid} : 7'd0);
  assign bits = buffer[15:0];
  assign available = count >= 6'd16;
  assign bits_valid = (valid_count >= 6'd16) ? 5'd16 : valid_count[4:0];

  always_ff @(posedge clk) begin
    if (start) begin
      buffer <= 48'd0;
    end else if (take) begin
      buffer <= merged >> 16;
    end else begin
      buffer <= merged;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
      valid_count <= 6'd0;
      words_to_append <= 10'd0;
    end else if (start) begin
      count <= 6'd0;
      valid_count <= 6'd0;
      words_to_append <= segment_words;
    end else begin
      count <= 6'(merged_count - (take ? 7'd16 : 7'd0));
      if (take && merged_valid < 7'd16) begin
        valid_count <= 6'd0;
      end else begin
        valid_count <= 6'(merged_valid - (take ? 7'd16 : 7'd0));
      end
      if (pop) begin
        words_to_append <= words_to_append - 10'd1;
      end
    end
  end

  // request and return bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      words_to_request <= 10'd0;
      inflight <= 2'd0;
      drop <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      inflight <= inflight + 2'(issue) - 2'(rd_valid);
      if (start) begin
        active <= 1'b1;
        words_to_request <= segment_words;
        drop <= inflight - 2'(rd_valid);
        fifo_count <= 2'd0;
      end else begin
        if (stop) begin
          active <= 1'b0;
        end
        if (issue) begin
          words_to_request <= words_to_request - 10'd1;
        end
        if (rd_valid && drop != 2'd0) begin
          drop <= drop - 2'd1;
        end
        fifo_count <= fifo_count + 2'(accept) - 2'(pop);
      end
    end
  end

  // chunks wait in a shift queue
  logic [43:0] entry;

  assign entry = {chunk_valid, position[4], chunk};

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (pop) begin
        if (accept && 2'(e) == fifo_count - 2'd1) begin
          fifo_data[e] <= entry;
        end else if (e + 1 < DEPTH) begin
          fifo_data[e] <= fifo_data[e+1];
        end
      end else if (accept && 2'(e) == fifo_count) begin
        fifo_data[e] <= entry;
      end
    end
  end

endmodule
