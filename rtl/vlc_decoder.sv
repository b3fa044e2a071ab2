module vlc_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        advance,
  input  logic [1:0]  phase,
  input  logic        quad_active,
  input  logic [2:0]  context_code,
  input  logic        mel_symbol,
  input  logic [15:0] reader_bits,
  input  logic        reader_available,
  input  logic [4:0]  reader_valid,
  output logic        reader_take,
  output logic        window_ready,
  output logic [3:0]  rho,
  output logic [4:0]  u_first,
  output logic [4:0]  u_second,
  output logic        overrun
);

  logic [43:0] window;
  logic [5:0] count;
  logic [5:0] valid_count;
  logic overrun_seen;
  logic u_off_first;
  logic u_off_second;

  // context VLC of one quad
  logic [3:0] table_rho;
  logic table_u_off;
  logic [2:0] table_length;
  logic coded;
  logic u_off;

  vlc_table u_vlc_table (
    .context_code(context_code),
    .window(window[6:0]),
    .rho(table_rho),
    .u_off(table_u_off),
    .length(table_length)
  );

  assign coded = quad_active & ((context_code != 3'd0) | mel_symbol);
  assign rho = coded ? table_rho : 4'd0;
  assign u_off = coded & table_u_off;

  // U-VLC of the pair, the second codeword decoded at every place the first can end
  function automatic logic [7:0] uvlc(input logic [6:0] bits);
    logic [7:0] result;
    if (bits[0]) begin
      result = {5'd1, 3'd1};
    end else if (bits[1]) begin
      result = {5'd2, 3'd2};
    end else if (bits[2]) begin
      result = {5'd3 + {3'd0, bits[4:3]}, 3'd5};
    end else begin
      result = {5'd7 + {1'b0, bits[6:3]}, 3'd7};
    end
    return result;
  endfunction

  logic [7:0] first_code;
  logic [7:0] second_at [5];
  logic [7:0] second_code;
  logic [2:0] first_length;
  logic [2:0] second_length;
  logic [3:0] uvlc_length;

  assign first_code = uvlc(window[6:0]);
  assign second_at[0] = uvlc(window[6:0]);
  assign second_at[1] = uvlc(window[7:1]);
  assign second_at[2] = uvlc(window[8:2]);
  assign second_at[3] = uvlc(window[11:5]);
  assign second_at[4] = uvlc(window[13:7]);
  assign first_length = u_off_first ? first_code[2:0] : 3'd0;

  always_comb begin
    case (first_length)
      3'd1: second_code = second_at[1];
      3'd2: second_code = second_at[2];
      3'd5: second_code = second_at[3];
      3'd7: second_code = second_at[4];
      default: second_code = second_at[0];
    endcase
  end

  assign second_length = u_off_second ? second_code[2:0] : 3'd0;
  assign uvlc_length = {1'b0, first_length} + {1'b0, second_length};
  assign u_first = u_off_first ? first_code[7:3] : 5'd0;
  assign u_second = u_off_second ? second_code[7:3] : 5'd0;

  // window advance, refilled sixteen bits at a time outside the codeword path
  logic [3:0] shift;
  logic refill;
  logic [43:0] merged;
  logic [5:0] merged_count;
  logic [5:0] merged_valid;
  logic shift_overrun;

  always_comb begin
    if (!advance) begin
      shift = 4'd0;
    end else if (phase == 2'd2) begin
      shift = uvlc_length;
    end else if (coded) begin
      shift = {1'b0, table_length};
    end else begin
      shift = 4'd0;
    end
  end

  assign refill = (count <= 6'd27) & reader_available;
  assign reader_take = refill;
  assign merged = window | (refill ? ({28'd0, reader_bits} << count) : 44'd0);
  assign merged_count = count + (refill ? 6'd16 : 6'd0);
  assign merged_valid = valid_count + (refill ? {1'b0, reader_valid} : 6'd0);
  assign shift_overrun = {2'b00, shift} > valid_count;

  // the counts after every possible shift are formed beside the table, so the codeword length only selects
  logic [5:0] count_after [16];
  logic [5:0] valid_after [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      count_after[k] = merged_count - 6'(k);
      valid_after[k] = merged_valid - 6'(k);
    end
  end
  assign window_ready = count >= 6'd14;
  assign overrun = overrun_seen | shift_overrun;

  always_ff @(posedge clk) begin
    if (clear) begin
      window <= 44'd0;
    end else begin
      window <= merged >> shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
      valid_count <= 6'd0;
      overrun_seen <= 1'b0;
      u_off_first <= 1'b0;
      u_off_second <= 1'b0;
    end else if (clear) begin
      count <= 6'd0;
      valid_count <= 6'd0;
      overrun_seen <= 1'b0;
      u_off_first <= 1'b0;
      u_off_second <= 1'b0;
    end else begin
      count <= count_after[shift];
      if (shift_overrun) begin
        valid_count <= 6'd0;
        overrun_seen <= 1'b1;
      end else begin
        valid_count <= valid_after[shift];
      end
      if (advance && phase == 2'd0) begin
        u_off_first <= u_off;
      end
      if (advance && phase == 2'd1) begin
        u_off_second <= u_off;
      end
    end
  end

endmodule
