module vertical_lifting (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        kernel,

  input  logic        row_present,
  input  logic        row_valid,
  input  logic        row_high,
  input  logic [15:0] row_even,
  input  logic [15:0] row_odd,

  input  logic        lane_present,
  input  logic        lane_valid,
  input  logic        lane_load,
  input  logic        lane_save,
  input  logic [7:0]  lane_modes,
  input  logic [1:0]  lane_index,
  input  logic [63:0] state_read_data,

  output logic [63:0] state_write_data,
  output logic [15:0] out_even,
  output logic [15:0] out_odd
);

  function automatic logic signed [16:0] operand(input logic [15:0] previous, input logic [15:0] current,
                                                 input logic [1:0] mode);
    case (mode)
      2'd1: return {current[15], current} <<< 1;
      2'd2: return {previous[15], previous} <<< 1;
      default: return $signed({previous[15], previous}) + $signed({current[15], current});
    endcase
  endfunction

  // y - r(K s) as (y 2^14 - K s + R) >> 14 in 30 bits; each op has its own constant, so that the product is a
  // shift-and-add tree that merges with the subtraction
  function automatic logic [15:0] lift(input logic [15:0] y, input logic signed [16:0] s, input int op,
                                       input logic reversible);
    logic signed [29:0] sum;
    logic [29:0] irreversible;
    logic [29:0] integer_sum;
    sum = 30'(s);
    case (op)
      0: irreversible = {y, 14'd0} + 30'd8191 - 30'(sum * 30'sd7266);
      1: irreversible = {y, 14'd0} + 30'd8191 - 30'(sum * 30'sd14466);
      2: irreversible = {y, 14'd0} + 30'd8191 + 30'(sum * 30'sd868);
      default: irreversible = {y, 14'd0} + 30'd8191 + 30'(sum * 30'sd25987);
    endcase
    case (op)
      0: integer_sum = {y, 14'd0} + 30'd4096 - 30'(sum <<< 12);
      1: integer_sum = {y, 14'd0} + 30'(sum <<< 13);
      default: integer_sum = {y, 14'd0};
    endcase
    return reversible ? 16'(integer_sum >> 14) : 16'(irreversible >> 14);
  endfunction

  // the high row of a step leaves the horizontal stage one cycle before the low row; lanes 1 and 3 take held pairs
  logic [15:0] held_low [2];
  logic [15:0] held_high [2];
  logic [15:0] lane_low;
  logic [15:0] lane_high;

  always_ff @(posedge clk) begin
    if (row_present) begin
      if (row_high) begin
        held_high[0] <= row_even;
        held_high[1] <= row_odd;
      end else begin
        held_low[0] <= row_even;
        held_low[1] <= row_odd;
      end
    end
  end

  assign lane_low = lane_index[0] ? held_low[1] : (row_valid ? row_even : 16'd0);
  assign lane_high = lane_index[0] ? held_high[1] : held_high[0];

  // op pipeline: stage a picks the previous value of its lane, stage b lifts
  logic [3:0]  a_present;
  logic [3:0]  a_valid;
  logic [3:0]  a_load;
  logic [3:0]  a_save;
  logic [1:0]  a_lane [4];
  logic [7:0]  a_modes [4];
  logic [15:0] a_y [4];
  logic signed [16:0] a_sum [4];
  logic [15:0] a_pass [4];
  logic [47:0] a_state [4];
  logic [47:0] a_saved [4];

  logic [3:0]  b_present;
  logic [3:0]  b_valid;
  logic [3:0]  b_load;
  logic [3:0]  b_save;
  logic [1:0]  b_lane [4];
  logic [7:0]  b_modes [4];
  logic [15:0] b_x [4];
  logic [15:0] b_pass [4];
  logic [47:0] b_state [4];
  logic [47:0] b_saved [4];

  logic [15:0] context_value [4][4];

  logic [3:0]  in_op_present;
  logic [3:0]  in_op_valid;
  logic [3:0]  in_op_load;
  logic [3:0]  in_op_save;
  logic [1:0]  in_op_lane [4];
  logic [7:0]  in_op_modes [4];
  logic [15:0] in_op_y [4];
  logic [15:0] in_op_new [4];
  logic [63:0] in_op_state [4];
  logic [47:0] in_op_saved [4];
  logic [15:0] in_op_previous [4];

  always_comb begin
    in_op_present[0] = lane_present;
    in_op_valid[0] = lane_valid;
    in_op_load[0] = lane_load;
    in_op_save[0] = lane_save;
    in_op_lane[0] = lane_index;
    in_op_modes[0] = lane_modes;
    in_op_y[0] = lane_low;
    in_op_new[0] = lane_high;
    in_op_state[0] = state_read_data;
    in_op_saved[0] = '0;
    for (int op = 1; op < 4; op++) begin
      in_op_present[op] = b_present[op - 1];
      in_op_valid[op] = b_valid[op - 1];
      in_op_load[op] = b_load[op - 1];
      in_op_save[op] = b_save[op - 1];
      in_op_lane[op] = b_lane[op - 1];
      in_op_modes[op] = b_modes[op - 1];
      in_op_y[op] = b_pass[op - 1];
      in_op_new[op] = b_x[op - 1];
      in_op_state[op] = {16'd0, b_state[op - 1]};
      in_op_saved[op] = b_saved[op - 1];
    end
    for (int op = 0; op < 4; op++) begin
      // the state word holds H, a, b and c from the low bits up; later ops see it shifted down
      in_op_previous[op] = in_op_load[op] ? in_op_state[op][15:0] : context_value[op][in_op_lane[op]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int op = 0; op < 4; op++) begin
        a_present[op] <= 1'b0;
        a_valid[op] <= 1'b0;
        b_present[op] <= 1'b0;
        b_valid[op] <= 1'b0;
      end
    end else begin
      for (int op = 0; op < 4; op++) begin
        a_present[op] <= in_op_present[op];
        a_valid[op] <= in_op_valid[op];
        b_present[op] <= a_present[op];
        b_valid[op] <= a_valid[op];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int op = 0; op < 4; op++) begin
      a_load[op] <= in_op_load[op];
      a_save[op] <= in_op_save[op];
      a_lane[op] <= in_op_lane[op];
      a_modes[op] <= in_op_modes[op];
      a_y[op] <= in_op_y[op];
      a_sum[op] <= operand(in_op_previous[op], in_op_new[op], in_op_modes[op][2 * op +: 2]);
      a_pass[op] <= in_op_previous[op];
      a_state[op] <= in_op_state[op][63:16];
      a_saved[op] <= {in_op_new[op], in_op_saved[op][47:16]};
      if (in_op_present[op]) context_value[op][in_op_lane[op]] <= in_op_new[op];

      b_load[op] <= a_load[op];
      b_save[op] <= a_save[op];
      b_lane[op] <= a_lane[op];
      b_modes[op] <= a_modes[op];
      b_x[op] <= lift(a_y[op], a_sum[op], op, kernel);
      b_pass[op] <= a_pass[op];
      b_state[op] <= a_state[op];
      b_saved[op] <= a_saved[op];
    end
  end

  // the word written back after the last step of a visit: c, b, a, H from the top down
  assign state_write_data = {in_op_new[3], in_op_saved[3]};

  assign out_even = b_pass[3];
  assign out_odd = b_x[3];

endmodule
