module horizontal_lifting (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        kernel,

  input  logic        in_present,
  input  logic        in_valid,
  input  logic        in_high_row,
  input  logic [4:0]  in_context,
  input  logic [7:0]  in_modes,
  input  logic [15:0] in_low,
  input  logic [15:0] in_high,

  output logic        out_present,
  output logic        out_valid,
  output logic        out_high_row,
  output logic [15:0] out_even,
  output logic [15:0] out_odd
);

  localparam int CONTEXTS = 18;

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

  // per op: stage a reads the context and forms the sum, stage b multiplies and subtracts
  logic [3:0]  a_present;
  logic [3:0]  a_valid;
  logic [3:0]  a_high_row;
  logic [4:0]  a_context [4];
  logic [7:0]  a_modes [4];
  logic [15:0] a_y [4];
  logic signed [16:0] a_sum [4];
  logic [15:0] a_pass [4];

  logic [3:0]  b_present;
  logic [3:0]  b_valid;
  logic [3:0]  b_high_row;
  logic [4:0]  b_context [4];
  logic [7:0]  b_modes [4];
  logic [15:0] b_x [4];
  logic [15:0] b_pass [4];

  logic [15:0] context_value [4][CONTEXTS];

  logic [3:0]  in_op_present;
  logic [3:0]  in_op_valid;
  logic [3:0]  in_op_high_row;
  logic [4:0]  in_op_context [4];
  logic [7:0]  in_op_modes [4];
  logic [15:0] in_op_y [4];
  logic [15:0] in_op_new [4];

  always_comb begin
    in_op_present[0] = in_present;
    in_op_valid[0] = in_valid;
    in_op_high_row[0] = in_high_row;
    in_op_context[0] = in_context;
    in_op_modes[0] = in_modes;
    in_op_y[0] = in_low;
    in_op_new[0] = in_high;
    for (int op = 1; op < 4; op++) begin
      in_op_present[op] = b_present[op - 1];
      in_op_valid[op] = b_valid[op - 1];
      in_op_high_row[op] = b_high_row[op - 1];
      in_op_context[op] = b_context[op - 1];
      in_op_modes[op] = b_modes[op - 1];
      in_op_y[op] = b_pass[op - 1];
      in_op_new[op] = b_x[op - 1];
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
      logic [15:0] previous;
      previous = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (in_op_context[op] == 5'(c)) previous = context_value[op][c];
      end
      a_high_row[op] <= in_op_high_row[op];
      a_context[op] <= in_op_context[op];
      a_modes[op] <= in_op_modes[op];
      a_y[op] <= in_op_y[op];
      a_sum[op] <= operand(previous, in_op_new[op], in_op_modes[op][2 * op +: 2]);
      a_pass[op] <= previous;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (in_op_valid[op] && in_op_context[op] == 5'(c)) context_value[op][c] <= in_op_new[op];
      end

      b_high_row[op] <= a_high_row[op];
      b_context[op] <= a_context[op];
      b_modes[op] <= a_modes[op];
      b_x[op] <= lift(a_y[op], a_sum[op], op, kernel);
      b_pass[op] <= a_pass[op];
    end
  end

  assign out_present = b_present[3];
  assign out_valid = b_valid[3];
  assign out_high_row = b_high_row[3];
  assign out_even = b_valid[3] ? b_pass[3] : 16'd0;
  assign out_odd = b_valid[3] ? b_x[3] : 16'd0;

endmodule
