module output_stage
  import htj2k_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] tile_x0,
  input  logic [9:0]  tile_width,
  input  logic        wo_valid,
  output logic        wo_credit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] wo_line,
  input  logic [8:0]  wo_col,
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic        set_release,
  output logic        line_done,
  output logic        busy
);

  // the head group drives the port from registers, the others wait in a queue behind it
  localparam int QUEUE = OUTPUT_GROUPS - 1;
  localparam int INDEX_BITS = $clog2(QUEUE);

  // a completed column group: the even line's beat and the odd line's beat
  typedef struct packed {
    logic [3:0][9:0] even;
    logic [3:0][9:0] odd;
    logic [10:0] line_pair;
    logic [11:0] column;
    logic odd_valid;
    logic last;
    logic line_end;
  } group_t;

  logic gated_clk;
  logic clock_enable;

  logic [1:0] pair_count;
  logic group_end;
  logic push;
  logic [9:0] even_sample;
  logic [9:0] odd_sample;
  logic [2:0][9:0] even_lanes;
  logic [2:0][9:0] odd_lanes;
  logic [9:0] group_column;
  group_t incoming;

  group_t queue [QUEUE];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0] queued;
  logic queue_write;
  logic queue_read;
  group_t head;
  logic head_valid;
  logic head_load;
  logic odd_beat;
  logic pop;
  logic group_done;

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

  // the wavelet sends a group only against a credit, so a pair is always taken
  assign group_end = pair_count == 2'd3;
  assign push = wo_valid && group_end;
  assign busy = head_valid || queued != '0;
  assign clock_enable = wo_valid || busy || wo_credit || set_release || line_done;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // lanes 0 to 2 wait for the fourth pair of their group
  always_comb begin
    even_sample = dc_shift(wo_even, wo_kernel);
    odd_sample = dc_shift(wo_odd, wo_kernel);
    group_column = {wo_col[8:2], 2'b00} + 10'd4;
    incoming.even = {even_sample, even_lanes[2], even_lanes[1], even_lanes[0]};
    incoming.odd = {odd_sample, odd_lanes[2], odd_lanes[1], odd_lanes[0]};
    incoming.line_pair = wo_line[11:1];
    incoming.column = tile_x0 + {3'b000, wo_col[8:2], 2'b00};
    incoming.odd_valid = wo_odd_valid;
    incoming.last = wo_last;
    incoming.line_end = group_column == tile_width;
  end

  always_ff @(posedge gated_clk) begin
    if (wo_valid && !group_end) begin
      even_lanes[pair_count] <= even_sample;
      odd_lanes[pair_count] <= odd_sample;
    end
  end

  // an empty head takes the oldest queued group, or the new one straight away
  assign head_load = !head_valid && (queued != '0 || push);
  assign queue_read = !head_valid && queued != '0;
  assign queue_write = push && (head_valid || queued != '0);

  always_ff @(posedge gated_clk) begin
    if (queue_write) begin
      queue[write_index] <= incoming;
    end
    if (head_load) begin
      head <= queued != '0 ? queue[read_index] : incoming;
    end
  end

  // beats leave from the head, the even line first
  assign m_axis_tvalid = head_valid;
  assign pop = head_valid && m_axis_tready;
  assign group_done = pop && (odd_beat || !head.odd_valid);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      m_axis_tdata[16*i +: 16] = {6'd0, odd_beat ? head.odd[i] : head.even[i]};
    end
  end

  assign m_axis_tuser = {head.line_pair, odd_beat, head.column};
  // the head has no reset, so the flag is qualified to be known before the first beat
  assign m_axis_tlast = head_valid && head.last && (odd_beat || !head.odd_valid);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 2'd0;
      write_index <= '0;
      read_index <= '0;
      queued <= '0;
      head_valid <= 1'b0;
      odd_beat <= 1'b0;
      wo_credit <= 1'b0;
      set_release <= 1'b0;
      line_done <= 1'b0;
    end else begin
      if (wo_valid) begin
        pair_count <= pair_count + 2'd1;
      end
      if (queue_write) begin
        write_index <= write_index == INDEX_BITS'(QUEUE - 1) ? '0 : write_index + 1'b1;
      end
      if (queue_read) begin
        read_index <= read_index == INDEX_BITS'(QUEUE - 1) ? '0 : read_index + 1'b1;
      end
      queued <= queued + (INDEX_BITS + 1)'(queue_write) - (INDEX_BITS + 1)'(queue_read);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (group_done) begin
        head_valid <= 1'b0;
      end
      if (head_load || group_done) begin
        odd_beat <= 1'b0;
      end else if (pop) begin
        odd_beat <= 1'b1;
      end
      wo_credit <= group_done;
      set_release <= pop && m_axis_tlast;
      line_done <= pop && head.line_end;
    end
  end

endmodule
