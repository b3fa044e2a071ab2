module inverse_wavelet
  import htj2k_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  tile_set_t   set_wavelet,
  input  logic        set_wavelet_valid,
  input  logic        set_release,
  input  logic        register_write,
  output logic        busy,

  output logic        st_rd_valid,
  output logic [2:0]  st_rd_macro,
  output logic [8:0]  st_rd_addr,
  input  logic [63:0] st_rd_data,
  input  logic [31:0] slot_full,
  output logic        slot_release,
  output logic [3:0]  slot_release_sb,
  output logic        slot_release_slot,

  output logic        wo_valid,
  input  logic        wo_credit,
  output logic [11:0] wo_line,
  output logic [8:0]  wo_col,
  output logic [15:0] wo_even,
  output logic [15:0] wo_odd,
  output logic        wo_odd_valid,
  output logic        wo_last,
  output logic        wo_kernel,

  input  logic        bist_clock_enable,
  input  logic        bist_enable,
  input  logic        bist_port_b,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_value,
  input  logic [1:0]  bist_mask,
  output logic [1:0]  bist_fail
);

  // the four-lane datapath is not written yet
  if (LANES != 2) begin : g_lanes
    $error("inverse_wavelet supports LANES = 2 only");
  end

  localparam logic [4:0] SETTLE_CYCLES = 5'd31;

  logic        gated_clk;
  logic        clock_enable;
  logic        activity;
  logic        waiting;
  logic [4:0]  settle;

  logic        kernel;

  logic        route_valid;
  logic        route_ram;
  logic [1:0]  route_stream;
  logic [1:0]  route_fill;
  logic [1:0]  route_lane0;
  logic [1:0]  route_lane1;

  logic        slot_present;
  logic        slot_valid;
  logic        slot_high_row;
  logic        slot_which;
  logic [1:0]  slot_low_source;
  logic        slot_low_present;
  logic        slot_high_present;
  logic [15:0] slot_low_step;
  logic [15:0] slot_high_step;
  logic [4:0]  slot_context;
  logic [7:0]  slot_modes;
  logic [5:0]  buffer_read_index;
  logic [15:0] buffer_value;

  logic [1:0]  ram_en;
  logic [1:0]  ram_we;
  logic [8:0]  ram_addr0;
  logic [8:0]  ram_addr1;
  logic [1:0]  ram_wsource0;
  logic [1:0]  ram_wsource1;
  logic        ram_state_select;
  logic        ram_ll_select;
  logic [63:0] state_read_data;
  logic [63:0] state_write_data;
  logic [63:0] ll_read_data;

  logic        lane_present;
  logic        lane_valid;
  logic        lane_load;
  logic        lane_save;
  logic [7:0]  lane_modes;
  logic [1:0]  lane_index;

  logic        out_wo;
  logic        out_odd_valid;
  logic [11:0] out_line;
  logic [8:0]  out_col;
  logic        out_last;
  logic        out_even_write;
  logic        out_odd_write;
  logic [5:0]  out_even_index;
  logic [5:0]  out_odd_index;
  logic        out_pack;
  logic [1:0]  out_lane;
  logic [15:0] out_even;
  logic [15:0] out_odd;

  logic        lift_present;
  logic        lift_valid;
  logic        lift_high_row;
  logic [4:0]  lift_context;
  logic [7:0]  lift_modes;
  logic [15:0] lift_low;
  logic [15:0] lift_high;

  logic        row_present;
  logic        row_valid;
  logic        row_high;
  logic [15:0] row_even;
  logic [15:0] row_odd;

  // unit clock
  // a scheduler that waits for its stripes changes nothing until a slot fills, so the unit clock stops there too
  assign activity = (set_wavelet_valid & !busy) | (busy & !waiting) | set_release | wo_credit | register_write;
  assign clock_enable = activity | (settle != 5'd0);

  clock_gate u_clock_gate (
    .clk(clk),
    // A memory test changes the read data of the lifting state and the stripe store under pipelines that load
    // it in every cycle, so the unit clock runs through a test to leave them settled on the last words.
    .enable(clock_enable | bist_clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // the pipelines load in every cycle and the scheduler follows the parameter set while idle, so the clock is
  // held until they have settled after the last activity; the count is on the free clock, so that it also opens
  // the gate in a reset that a simulator holds from time zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= SETTLE_CYCLES;
    end else if (activity) begin
      settle <= SETTLE_CYCLES;
    end else begin
      settle <= settle - 5'(settle != 5'd0);
    end
  end

  // a parameter set for an idle scheduler, a release, a credit or a register write must find the unit clock running
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   clock_enable || !((set_wavelet_valid & !busy) | set_release | wo_credit | register_write))
    else $error("inverse_wavelet: input event with the unit clock stopped");

  // the scheduler follows the parameter set while idle, so the set may change only while the clock runs
  assert property (@(posedge clk) disable iff (!rst_n) clock_enable || $stable(set_wavelet))
    else $error("inverse_wavelet: parameter set changed with the unit clock stopped");
  /* verilator lint_on SYNCASYNCNET */

  wavelet_scheduler u_wavelet_scheduler (
    .clk(gated_clk),
    .rst_n(rst_n),
    .set_wavelet(set_wavelet),
    .set_wavelet_valid(set_wavelet_valid),
    .set_release(set_release),
    .busy(busy),
    .waiting(waiting),
    .st_rd_valid(st_rd_valid),
    .st_rd_macro(st_rd_macro),
    .st_rd_addr(st_rd_addr),
    .slot_full(slot_full),
    .slot_release(slot_release),
    .slot_release_sb(slot_release_sb),
    .slot_release_slot(slot_release_slot),
    .wo_credit(wo_credit),
    .route_valid(route_valid),
    .route_ram(route_ram),
    .route_stream(route_stream),
    .route_fill(route_fill),
    .route_lane0(route_lane0),
    .route_lane1(route_lane1),
    .slot_present(slot_present),
    .slot_valid(slot_valid),
    .slot_high_row(slot_high_row),
    .slot_which(slot_which),
    .slot_low_source(slot_low_source),
    .slot_low_present(slot_low_present),
    .slot_high_present(slot_high_present),
    .slot_low_step(slot_low_step),
    .slot_high_step(slot_high_step),
    .slot_context(slot_context),
    .slot_modes(slot_modes),
    .kernel(kernel),
    .buffer_read_index(buffer_read_index),
    .ram_en(ram_en),
    .ram_we(ram_we),
    .ram_addr0(ram_addr0),
    .ram_addr1(ram_addr1),
    .ram_wsource0(ram_wsource0),
    .ram_wsource1(ram_wsource1),
    .ram_state_select(ram_state_select),
    .ram_ll_select(ram_ll_select),
    .lane_present(lane_present),
    .lane_valid(lane_valid),
    .lane_load(lane_load),
    .lane_save(lane_save),
    .lane_modes(lane_modes),
    .lane_index(lane_index),
    .out_wo(out_wo),
    .out_odd_valid(out_odd_valid),
    .out_line(out_line),
    .out_col(out_col),
    .out_last(out_last),
    .out_even_write(out_even_write),
    .out_odd_write(out_odd_write),
    .out_even_index(out_even_index),
    .out_odd_index(out_odd_index),
    .out_pack(out_pack),
    .out_lane(out_lane)
  );

  dequantizer u_dequantizer (
    .clk(gated_clk),
    .rst_n(rst_n),
    .kernel(kernel),
    .route_valid(route_valid),
    .route_ram(route_ram),
    .route_stream(route_stream),
    .route_fill(route_fill),
    .route_lane0(route_lane0),
    .route_lane1(route_lane1),
    .st_rd_data(st_rd_data),
    .ram_ll_data(ll_read_data),
    .slot_present(slot_present),
    .slot_valid(slot_valid),
    .slot_high_row(slot_high_row),
    .slot_which(slot_which),
    .slot_low_source(slot_low_source),
    .slot_low_present(slot_low_present),
    .slot_high_present(slot_high_present),
    .slot_low_step(slot_low_step),
    .slot_high_step(slot_high_step),
    .slot_context(slot_context),
    .slot_modes(slot_modes),
    .buffer_value(buffer_value),
    .lift_present(lift_present),
    .lift_valid(lift_valid),
    .lift_high_row(lift_high_row),
    .lift_context(lift_context),
    .lift_modes(lift_modes),
    .lift_low(lift_low),
    .lift_high(lift_high)
  );

  horizontal_lifting u_horizontal_lifting (
    .clk(gated_clk),
    .rst_n(rst_n),
    .kernel(kernel),
    .in_present(lift_present),
    .in_valid(lift_valid),
    .in_high_row(lift_high_row),
    .in_context(lift_context),
    .in_modes(lift_modes),
    .in_low(lift_low),
    .in_high(lift_high),
    .out_present(row_present),
    .out_valid(row_valid),
    .out_high_row(row_high),
    .out_even(row_even),
    .out_odd(row_odd)
  );

  vertical_lifting u_vertical_lifting (
    .clk(gated_clk),
    .rst_n(rst_n),
    .kernel(kernel),
    .row_present(row_present),
    .row_valid(row_valid),
    .row_high(row_high),
    .row_even(row_even),
    .row_odd(row_odd),
    .lane_present(lane_present),
    .lane_valid(lane_valid),
    .lane_load(lane_load),
    .lane_save(lane_save),
    .lane_modes(lane_modes),
    .lane_index(lane_index),
    .state_read_data(state_read_data),
    .state_write_data(state_write_data),
    .out_even(out_even),
    .out_odd(out_odd)
  );

  lifting_state u_lifting_state (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ram_en(ram_en),
    .ram_we(ram_we),
    .ram_addr0(ram_addr0),
    .ram_addr1(ram_addr1),
    .ram_wsource0(ram_wsource0),
    .ram_wsource1(ram_wsource1),
    .ram_state_select(ram_state_select),
    .ram_ll_select(ram_ll_select),
    .state_write_data(state_write_data),
    .state_read_data(state_read_data),
    .ll_read_data(ll_read_data),
    .out_even(out_even),
    .out_odd(out_odd),
    .out_even_write(out_even_write),
    .out_odd_write(out_odd_write),
    .out_even_index(out_even_index),
    .out_odd_index(out_odd_index),
    .out_pack(out_pack),
    .out_lane(out_lane),
    .buffer_read_index(buffer_read_index),
    .buffer_value(buffer_value),
    .bist_clock_enable(bist_clock_enable),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask),
    .bist_fail(bist_fail)
  );

  assign wo_valid = out_wo;
  assign wo_line = out_line;
  assign wo_col = out_col;
  assign wo_even = out_even;
  assign wo_odd = out_odd;
  assign wo_odd_valid = out_odd_valid;
  assign wo_last = out_last;
  assign wo_kernel = kernel;

endmodule
