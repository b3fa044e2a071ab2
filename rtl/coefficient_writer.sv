module coefficient_writer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cw_valid,
  output logic                   cw_ready,
  input  logic                   cw_qrow,
  input  logic [5:0]             cw_pair,
  input  logic [127:0]           cw_data,
  input  logic                   cw_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  htj2k_pkg::block_desc_t cw_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   sw_valid,
  input  logic                   sw_ready,
  output logic [2:0]             sw_macro,
  output logic [8:0]             sw_addr,
  output logic [63:0]            sw_data,
  output logic [3:0]             sw_lanes,
  input  logic [31:0]            slot_full,
  output logic                   slot_fill,
  output logic [3:0]             slot_fill_sb,
  output logic                   slot_fill_slot,
  output logic                   block_done,
  output logic                   busy
);

  import htj2k_pkg::*;

  logic gated_clk;
  logic clock_enable;

  // word on the store port and the second row of the pair
  logic word_valid;
  logic [4:0] word_flag;
  logic second_valid;
  logic [8:0] second_addr;
  logic [63:0] second_data;
  logic [1:0] pair_shift;
  logic pair_split;
  logic split_pending;
  logic fill_pending;
  logic fill_decoded;
  logic [3:0] pair_subband;
  logic pair_slot;

  // address of the pair
  logic [2:0] pair_macro;
  logic [5:0] pair_column;
  logic [1:0] first_row;
  logic [8:0] first_addr;
  logic [8:0] other_addr;
  logic second_row_present;
  logic take_pair;
  logic word_done;

  // lane placement of a row
  logic [1:0] block_shift;
  logic [7:0] columns_left;
  logic block_split;
  logic [63:0] row_data;
  logic [1:0] row_shift;
  logic [63:0] row_rotated;
  logic [3:0] row_lanes;

  function automatic logic [8:0] word_address(input logic [2:0] level, input logic [1:0] orient, input logic slot,
                                              input logic [1:0] row, input logic [5:0] column);
    logic [8:0] address;
    case (level)
      3'd1: address = {slot, row, column[5:0]};
      3'd2: address = {1'b0, slot, row, column[4:0]};
      3'd3: address = {2'b10, slot, row, column[3:0]};
      3'd4: address = {3'b110, slot, row, column[2:0]};
      default: begin
        if (orient == ORIENT_LL) begin
          address = {4'b1111, slot, row, column[1:0]};
        end else begin
          address = {4'b1110, slot, row, column[1:0]};
        end
      end
    endcase
    return address;
  endfunction

  // lane l of the result takes lane l - shift of the row, modulo 4
  function automatic logic [63:0] rotate_lanes(input logic [63:0] data, input logic [1:0] shift);
    logic [127:0] doubled;
    doubled = {data, data} << (7'd16 * shift);
    return doubled[127:64];
  endfunction

  always_comb begin
    pair_column = cw_desc.col_start[7:2] + cw_pair;
    first_row = {cw_qrow, 1'b0};
    first_addr = word_address(cw_desc.level, cw_desc.orient, cw_desc.stripe[0], first_row, pair_column);
    other_addr = word_address(cw_desc.level, cw_desc.orient, cw_desc.stripe[0], {cw_qrow, 1'b1}, pair_column);
    second_row_present = {1'b0, cw_qrow, 1'b1} < cw_desc.height;
    if (cw_desc.level == 3'd1) begin
      pair_macro = {1'b0, cw_desc.orient} - 3'd1;
    end else if (cw_desc.orient == ORIENT_LL) begin
      pair_macro = 3'd3;
    end else begin
      pair_macro = {1'b0, cw_desc.orient} + 3'd2;
    end
  end

  // a block that starts inside a word writes each row as two masked words, the lanes from the shift up at the pair's
  // word and the lanes below it at the next one; the second is skipped when it holds none of the block's own columns,
  // because at the end of a subband it would wrap to word 0 of the level
  always_comb begin
    block_shift = cw_desc.col_start[1:0];
    columns_left = cw_desc.width - {cw_pair, 2'b00};
    block_split = (block_shift != 2'd0) && (({1'b0, columns_left} + {7'd0, block_shift}) > 9'd4);
    row_data = take_pair ? cw_data[63:0] : second_data;
    row_shift = take_pair ? block_shift : pair_shift;
    row_rotated = rotate_lanes(row_data, row_shift);
    row_lanes = 4'(4'b1111 << row_shift);
  end

  assign cw_ready = !word_valid && !second_valid && !fill_pending;
  assign take_pair = cw_valid && cw_ready;
  assign sw_valid = word_valid && !slot_full[word_flag];
  assign word_done = sw_valid && sw_ready;
  assign busy = word_valid || second_valid || fill_pending;
  assign clock_enable = cw_valid || busy || slot_fill || block_done;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      second_valid <= 1'b0;
      pair_split <= 1'b0;
      split_pending <= 1'b0;
      fill_pending <= 1'b0;
      fill_decoded <= 1'b0;
      slot_fill <= 1'b0;
      block_done <= 1'b0;
      word_flag <= '0;
      pair_subband <= '0;
      pair_slot <= 1'b0;
      slot_fill_sb <= '0;
      slot_fill_slot <= 1'b0;
    end else begin
      slot_fill <= 1'b0;
      block_done <= 1'b0;

      if (take_pair) begin
        word_valid <= 1'b1;
        second_valid <= second_row_present;
        pair_split <= block_split;
        split_pending <= block_split;
        word_flag <= {subband_index(cw_desc.level, cw_desc.orient), cw_desc.stripe[0]};
        pair_subband <= subband_index(cw_desc.level, cw_desc.orient);
        pair_slot <= cw_desc.stripe[0];
        fill_pending <= cw_last;
        fill_decoded <= cw_last && cw_desc.last_in_stripe;
        block_done <= cw_last;
      end else if (word_done && split_pending) begin
        split_pending <= 1'b0;
      end else if (word_done) begin
        word_valid <= second_valid;
        second_valid <= 1'b0;
        split_pending <= second_valid && pair_split;
      end

      // the stripe is announced one cycle after its last word, so the flag is seen before the next word
      if (fill_pending && !word_valid && !second_valid) begin
        fill_pending <= 1'b0;
        slot_fill <= fill_decoded;
        slot_fill_sb <= pair_subband;
        slot_fill_slot <= pair_slot;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_pair) begin
      sw_macro <= pair_macro;
      sw_addr <= first_addr;
      sw_data <= row_rotated;
      sw_lanes <= row_lanes;
      pair_shift <= block_shift;
      second_addr <= other_addr;
      second_data <= cw_data[127:64];
    end else if (word_done && split_pending) begin
      sw_addr <= sw_addr + 9'd1;
      sw_lanes <= ~sw_lanes;
    end else if (word_done) begin
      sw_addr <= second_addr;
      sw_data <= row_rotated;
      sw_lanes <= row_lanes;
    end
  end

endmodule
