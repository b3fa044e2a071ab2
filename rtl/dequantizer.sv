module dequantizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        kernel,

  input  logic        route_valid,
  input  logic        route_ram,
  input  logic [1:0]  route_stream,
  input  logic [1:0]  route_fill,
  input  logic [1:0]  route_lane0,
  input  logic [1:0]  route_lane1,
  input  logic [63:0] st_rd_data,
  input  logic [63:0] ram_ll_data,

  input  logic        slot_present,
  input  logic        slot_valid,
  input  logic        slot_high_row,
  input  logic        slot_which,
  input  logic [1:0]  slot_low_source,
  input  logic        slot_low_present,
  input  logic        slot_high_present,
  input  logic [15:0] slot_low_step,
  input  logic [15:0] slot_high_step,
  input  logic [4:0]  slot_context,
  input  logic [7:0]  slot_modes,
  input  logic [15:0] buffer_value,

  output logic        lift_present,
  output logic        lift_valid,
  output logic        lift_high_row,
  output logic [4:0]  lift_context,
  output logic [7:0]  lift_modes,
  output logic [15:0] lift_low,
  output logic [15:0] lift_high
);

  localparam logic signed [16:0] KK = 17'sd24794;

  // routing of the reads in flight
  logic       route_valid_1;
  logic       route_ram_1;
  logic [1:0] route_stream_1;
  logic [1:0] route_fill_1;
  logic [1:0] route_lane0_1;
  logic [1:0] route_lane1_1;
  logic       route_valid_2;
  logic       route_ram_2;
  logic [1:0] route_stream_2;
  logic [1:0] route_fill_2;
  logic [1:0] route_lane0_2;
  logic [1:0] route_lane1_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_valid_1 <= 1'b0;
      route_valid_2 <= 1'b0;
    end else begin
      route_valid_1 <= route_valid;
      route_valid_2 <= route_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    route_ram_1 <= route_ram;
    route_stream_1 <= route_stream;
    route_fill_1 <= route_fill;
    route_lane0_1 <= route_lane0;
    route_lane1_1 <= route_lane1;
    route_ram_2 <= route_ram_1;
    route_stream_2 <= route_stream_1;
    route_fill_2 <= route_fill_1;
    route_lane0_2 <= route_lane0_1;
    route_lane1_2 <= route_lane1_1;
  end

  // arriving values and the hold registers, per stream (low of L, HL, LH, HH) and pair
  logic [63:0] arriving_word;
  logic [15:0] arriving [2];
  logic [15:0] hold [4][2];
  logic        fill [4][2];

  assign arriving_word = route_ram_2 ? ram_ll_data : st_rd_data;
  assign arriving[0] = arriving_word[16 * route_lane0_2 +: 16];
  assign arriving[1] = arriving_word[16 * route_lane1_2 +: 16];

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      for (int which = 0; which < 2; which++) begin
        fill[stream][which] = route_valid_2 && route_stream_2 == 2'(stream) && route_fill_2[which];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      for (int which = 0; which < 2; which++) begin
        if (fill[stream][which]) hold[stream][which] <= arriving[which];
      end
    end
  end

  // only LH and HL of the first pair arrive in the cycle of their use; other arrivals belong to the next unit
  function automatic logic [15:0] held(input int stream, input logic which);
    if ((stream == 1 || stream == 2) && !which && fill[stream][which]) return arriving[which];
    return hold[stream][which];
  endfunction

  // stage 1: operands and products
  logic [15:0] low_raw;
  logic [15:0] high_raw;
  logic        low_coefficient;
  logic signed [16:0] low_a;
  logic signed [16:0] low_b;

  always_comb begin
    if (slot_high_row) begin
      low_raw = held(2, slot_which);
      high_raw = held(3, slot_which);
    end else begin
      low_raw = slot_low_source == 2'd2 ? buffer_value : held(0, slot_which);
      high_raw = held(1, slot_which);
    end
    low_coefficient = slot_high_row || slot_low_source == 2'd0;
    if (low_coefficient) begin
      low_a = {1'b0, low_raw[14:0], 1'b1};
      low_b = {1'b0, slot_low_step};
    end else begin
      low_a = {low_raw[15], low_raw};
      low_b = KK;
    end
  end

  logic        one_present;
  logic        one_valid;
  logic        one_high_row;
  logic [4:0]  one_context;
  logic [7:0]  one_modes;
  logic        one_low_coefficient;
  logic        one_low_present;
  logic        one_high_present;
  logic [15:0] one_low_raw;
  logic [15:0] one_high_raw;
  logic signed [33:0] one_low_product;
  logic [32:0] one_high_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      one_present <= 1'b0;
      one_valid <= 1'b0;
    end else begin
      one_present <= slot_present;
      one_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    one_high_row <= slot_high_row;
    one_context <= slot_context;
    one_modes <= slot_modes;
    one_low_coefficient <= low_coefficient;
    one_low_present <= slot_low_present;
    one_high_present <= slot_high_present;
    one_low_raw <= low_raw;
    one_high_raw <= high_raw;
    one_low_product <= low_a * low_b;
    one_high_product <= {high_raw[14:0], 1'b1} * slot_high_step;
  end

  // stage 2: rounding, saturation and sign
  function automatic logic [15:0] from_coefficient(input logic [15:0] raw, input logic [32:0] product,
                                                   input logic reversible);
    logic [22:0] magnitude;
    logic [15:0] value;
    if (reversible) begin
      value = {1'b0, raw[14:0]};
    end else begin
      magnitude = 23'((product + 33'd512) >> 10);
      value = magnitude > 23'd32767 ? 16'd32767 : magnitude[15:0];
      if (raw[14:0] == 15'd0) value = 16'd0;
    end
    return raw[15] ? -value : value;
  endfunction

  logic [15:0] low_value;
  logic [15:0] high_value;
  logic [15:0] low_rounded;

  always_comb begin
    low_rounded = 16'((one_low_product + 34'sd8192) >>> 14);
    if (one_low_coefficient) begin
      low_value = from_coefficient(one_low_raw, 33'(one_low_product), kernel);
    end else if (kernel) begin
      low_value = one_low_raw;
    end else begin
      low_value = low_rounded;
    end
    high_value = from_coefficient(one_high_raw, one_high_product, kernel);
    if (!one_low_present) low_value = 16'd0;
    if (!one_high_present) high_value = 16'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lift_present <= 1'b0;
      lift_valid <= 1'b0;
    end else begin
      lift_present <= one_present;
      lift_valid <= one_valid;
    end
  end

  always_ff @(posedge clk) begin
    lift_high_row <= one_high_row;
    lift_context <= one_context;
    lift_modes <= one_modes;
    lift_low <= low_value;
    lift_high <= high_value;
  end

endmodule
