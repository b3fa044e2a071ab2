module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [11:0] tile_x0,
  input  logic [9:0]  tile_width,
  input  logic        wo_valid,
  output logic        wo_ready,
  input  logic [11:0] wo_line,
  input  logic [8:0]  wo_col,
  input  logic [15:0] wo_even,
  input  logic [15:0] wo_odd,
  input  logic        wo_odd_valid,
  input  logic        wo_last,
  input  logic        wo_kernel,
  output logic [63:0] m_axis_tdata,
  output logic [23:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        line_done,
  output logic        busy
);

  typedef struct packed {
    logic [3:0][9:0] samples;
    logic [23:0] user;
    logic last;
    logic line_end;
  } beat_t;

  logic gated_clk;
  logic clock_enable;

  logic take_pair;
  logic [1:0] pair_count;
  logic group_end;
  logic [9:0] even_sample;
  logic [9:0] odd_sample;
  logic [2:0][9:0] even_lanes;
  logic [2:0][9:0] odd_lanes;
  logic [9:0] group_column;
  beat_t even_beat;
  beat_t odd_beat;

  // two beats of one group; a group end is taken only into an empty pair of beat registers
  beat_t beats [2];
  logic [1:0] beat_valid;
  logic read_select;
  logic push;
  logic pop;
  beat_t head;

  function automatic logic [9:0] dc_shift(input logic [15:0] value, input logic kernel);
    logic signed [17:0] widened;
    logic signed [17:0] level;
    logic [9:0] sample;
    widened = {{2{value[15]}}, value};
    if (kernel) begin
      level = widened + 18'sd512;
    end else begin
      level = widened + 18'sd2;
      level = level >>> 2;
      level = level + 18'sd512;
    end
    if (level < 18'sd0) begin
      sample = 10'd0;
    end else if (level > 18'sd1023) begin
      sample = 10'd1023;
    end else begin
      sample = level[9:0];
    end
    return sample;
  endfunction

  // the fourth pair of a group is counted, so that wo_ready depends on flops only
  assign group_end = pair_count == 2'd3;
  assign wo_ready = !group_end || (beat_valid == 2'b00);
  assign take_pair = wo_valid && wo_ready;
  assign push = take_pair && group_end;
  assign busy = beat_valid != 2'b00;
  assign clock_enable = wo_valid || busy;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // beats of a completed column group
  always_comb begin
    even_sample = dc_shift(wo_even, wo_kernel);
    odd_sample = dc_shift(wo_odd, wo_kernel);
    group_column = {wo_col[8:2], 2'b00} + 10'd4;
    even_beat.samples = {even_sample, even_lanes[2], even_lanes[1], even_lanes[0]};
    even_beat.user = {wo_line, tile_x0 + {3'b000, wo_col[8:2], 2'b00}};
    even_beat.last = wo_last && !wo_odd_valid;
    even_beat.line_end = group_column == tile_width;
    odd_beat.samples = {odd_sample, odd_lanes[2], odd_lanes[1], odd_lanes[0]};
    odd_beat.user = {wo_line + 12'd1, tile_x0 + {3'b000, wo_col[8:2], 2'b00}};
    odd_beat.last = wo_last;
    odd_beat.line_end = group_column == tile_width;
  end

  always_ff @(posedge gated_clk) begin
    if (take_pair && !group_end) begin
      even_lanes[pair_count] <= even_sample;
      odd_lanes[pair_count] <= odd_sample;
    end
  end

  // beat registers
  assign head = beats[read_select];
  assign pop = m_axis_tvalid && m_axis_tready;
  assign line_done = pop && head.line_end;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 2'b00;
      read_select <= 1'b0;
      pair_count <= 2'd0;
    end else begin
      if (take_pair) begin
        pair_count <= pair_count + 2'd1;
      end
      if (push) begin
        beat_valid <= {wo_odd_valid, 1'b1};
        read_select <= 1'b0;
      end else if (pop) begin
        beat_valid[read_select] <= 1'b0;
        read_select <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      beats[0] <= even_beat;
      beats[1] <= odd_beat;
    end
  end

  // sample lanes in the low ten bits of each sixteen-bit lane
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      m_axis_tdata[16*i +: 16] = {6'd0, head.samples[i]};
    end
  end

  assign m_axis_tuser = head.user;
  assign m_axis_tlast = head.last;
  assign m_axis_tvalid = beat_valid[read_select];

endmodule
