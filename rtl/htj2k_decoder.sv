module htj2k_decoder #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [23:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  import htj2k_pkg::*;

  // resets
  logic main_rst_n;
  logic reg_domain_rst_n;

  reset_sync u_main_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(main_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reg_domain_rst_n)
  );

  // parameter sets
  tile_set_t set_ingest;
  logic set_ingest_valid;
  logic set_ingest_done;
  tile_set_t set_wavelet;
  logic set_wavelet_valid;
  logic set_release;

  // status events
  logic ingest_error;
  logic ingest_busy;
  logic decoder_error;
  logic decoder_busy;
  logic wavelet_busy;
  logic writer_busy;
  logic output_busy;
  logic block_done;
  logic line_done;

  // ingest to segment buffer
  logic seg_wr_en;
  logic seg_wr_buf;
  logic [8:0] seg_wr_addr;
  logic [63:0] seg_wr_data;

  // descriptors
  logic desc_valid;
  logic desc_ready;
  block_desc_t desc;
  logic buf_release;
  logic buf_release_id;

  // segment reads
  logic mel_rd_req;
  logic mel_rd_buf;
  logic [8:0] mel_rd_addr;
  logic mel_rd_gnt;
  logic mel_rd_valid;
  logic [31:0] mel_rd_data;
  logic vlc_rd_req;
  logic vlc_rd_buf;
  logic [8:0] vlc_rd_addr;
  logic vlc_rd_gnt;
  logic vlc_rd_valid;
  logic [31:0] vlc_rd_data;
  logic magsgn_rd_req;
  logic magsgn_rd_buf;
  logic [8:0] magsgn_rd_addr;
  logic magsgn_rd_valid;
  logic [31:0] magsgn_rd_data;

  // decoder to writer
  logic cw_valid;
  logic cw_ready;
  logic cw_qrow;
  logic [5:0] cw_pair;
  logic [127:0] cw_data;
  logic cw_last;
  block_desc_t cw_desc;

  // writer to stripe store
  logic sw_valid;
  logic sw_ready;
  logic [2:0] sw_macro;
  logic [8:0] sw_addr;
  logic [63:0] sw_data;
  logic [3:0] sw_lanes;
  logic slot_fill;
  logic [3:0] slot_fill_sb;
  logic slot_fill_slot;

  // stripe store to wavelet
  logic st_rd_valid;
  logic [2:0] st_rd_macro;
  logic [8:0] st_rd_addr;
  logic [63:0] st_rd_data;
  logic [31:0] slot_full;
  logic slot_release;
  logic [3:0] slot_release_sb;
  logic slot_release_slot;

  // wavelet to output
  logic wo_valid;
  logic wo_credit;
  logic [11:0] wo_line;
  logic [8:0] wo_col;
  logic [15:0] wo_even;
  logic [15:0] wo_odd;
  logic wo_odd_valid;
  logic wo_last;
  logic wo_kernel;

  // register access in the clk domain
  logic port_req;
  logic port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic port_done;
  logic [31:0] port_rdata;
  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic register_write;
  logic [2:0] ingest_class;
  logic [31:0] file_rdata;
  logic [31:0] test_rdata;
  logic status_busy;
  logic set_ingest_offered;

  // memory test broadcast and fail flags, by port: stripe store 0 to 5, lifting state 6 and 7, segment buffer 8 to 11
  logic bist_running;
  logic bist_clock_enable;
  logic bist_enable;
  logic bist_port_b;
  logic bist_access;
  logic bist_write;
  logic [8:0] bist_address;
  logic bist_background;
  logic bist_value;
  logic [11:0] bist_mask;
  logic [11:0] bist_fail;

  segment_ingest u_segment_ingest (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .set_ingest(set_ingest),
    .set_ingest_valid(set_ingest_offered),
    .set_ingest_done(set_ingest_done),
    .wr_en(seg_wr_en),
    .wr_buf(seg_wr_buf),
    .wr_addr(seg_wr_addr),
    .wr_data(seg_wr_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .buf_release(buf_release),
    .buf_release_id(buf_release_id),
    .error(ingest_error),
    .error_class(ingest_class),
    .busy(ingest_busy)
  );

  segment_buffer u_segment_buffer (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .wr_en(seg_wr_en),
    .wr_buf(seg_wr_buf),
    .wr_addr(seg_wr_addr),
    .wr_data(seg_wr_data),
    .mel_rd_req(mel_rd_req),
    .mel_rd_buf(mel_rd_buf),
    .mel_rd_addr(mel_rd_addr),
    .mel_rd_gnt(mel_rd_gnt),
    .mel_rd_valid(mel_rd_valid),
    .mel_rd_data(mel_rd_data),
    .vlc_rd_req(vlc_rd_req),
    .vlc_rd_buf(vlc_rd_buf),
    .vlc_rd_addr(vlc_rd_addr),
    .vlc_rd_gnt(vlc_rd_gnt),
    .vlc_rd_valid(vlc_rd_valid),
    .vlc_rd_data(vlc_rd_data),
    .magsgn_rd_req(magsgn_rd_req),
    .magsgn_rd_buf(magsgn_rd_buf),
    .magsgn_rd_addr(magsgn_rd_addr),
    .magsgn_rd_valid(magsgn_rd_valid),
    .magsgn_rd_data(magsgn_rd_data),
    .bist_clock_enable(bist_clock_enable),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask[11:8]),
    .bist_fail(bist_fail[11:8])
  );

  cleanup_decoder u_cleanup_decoder (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .buf_release(buf_release),
    .buf_release_id(buf_release_id),
    .mel_rd_req(mel_rd_req),
    .mel_rd_buf(mel_rd_buf),
    .mel_rd_addr(mel_rd_addr),
    .mel_rd_gnt(mel_rd_gnt),
    .mel_rd_valid(mel_rd_valid),
    .mel_rd_data(mel_rd_data),
    .vlc_rd_req(vlc_rd_req),
    .vlc_rd_buf(vlc_rd_buf),
    .vlc_rd_addr(vlc_rd_addr),
    .vlc_rd_gnt(vlc_rd_gnt),
    .vlc_rd_valid(vlc_rd_valid),
    .vlc_rd_data(vlc_rd_data),
    .magsgn_rd_req(magsgn_rd_req),
    .magsgn_rd_buf(magsgn_rd_buf),
    .magsgn_rd_addr(magsgn_rd_addr),
    .magsgn_rd_valid(magsgn_rd_valid),
    .magsgn_rd_data(magsgn_rd_data),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_qrow(cw_qrow),
    .cw_pair(cw_pair),
    .cw_data(cw_data),
    .cw_last(cw_last),
    .cw_desc(cw_desc),
    .error(decoder_error),
    .busy(decoder_busy)
  );

  coefficient_writer u_coefficient_writer (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_qrow(cw_qrow),
    .cw_pair(cw_pair),
    .cw_data(cw_data),
    .cw_last(cw_last),
    .cw_desc(cw_desc),
    .sw_valid(sw_valid),
    .sw_ready(sw_ready),
    .sw_macro(sw_macro),
    .sw_addr(sw_addr),
    .sw_data(sw_data),
    .sw_lanes(sw_lanes),
    .slot_full(slot_full),
    .slot_fill(slot_fill),
    .slot_fill_sb(slot_fill_sb),
    .slot_fill_slot(slot_fill_slot),
    .block_done(block_done),
    .busy(writer_busy)
  );

  memory_test u_memory_test (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(test_rdata),
    .status_busy(status_busy),
    .set_waiting(set_ingest_valid),
    .running(bist_running),
    .unit_clock_enable(bist_clock_enable),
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

  stripe_store u_stripe_store (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .sw_valid(sw_valid),
    .sw_ready(sw_ready),
    .sw_macro(sw_macro),
    .sw_addr(sw_addr),
    .sw_data(sw_data),
    .sw_lanes(sw_lanes),
    .slot_fill(slot_fill),
    .slot_fill_sb(slot_fill_sb),
    .slot_fill_slot(slot_fill_slot),
    .st_rd_valid(st_rd_valid),
    .st_rd_macro(st_rd_macro),
    .st_rd_addr(st_rd_addr),
    .st_rd_data(st_rd_data),
    .slot_full(slot_full),
    .slot_release(slot_release),
    .slot_release_sb(slot_release_sb),
    .slot_release_slot(slot_release_slot),
    .bist_clock_enable(bist_clock_enable),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask[5:0]),
    .bist_fail(bist_fail[5:0])
  );

  inverse_wavelet #(
    .LANES(LANES)
  ) u_inverse_wavelet (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .set_wavelet(set_wavelet),
    .set_wavelet_valid(set_wavelet_valid),
    .set_release(set_release),
    .register_write(register_write),
    .busy(wavelet_busy),
    .st_rd_valid(st_rd_valid),
    .st_rd_macro(st_rd_macro),
    .st_rd_addr(st_rd_addr),
    .st_rd_data(st_rd_data),
    .slot_full(slot_full),
    .slot_release(slot_release),
    .slot_release_sb(slot_release_sb),
    .slot_release_slot(slot_release_slot),
    .wo_valid(wo_valid),
    .wo_credit(wo_credit),
    .wo_line(wo_line),
    .wo_col(wo_col),
    .wo_even(wo_even),
    .wo_odd(wo_odd),
    .wo_odd_valid(wo_odd_valid),
    .wo_last(wo_last),
    .wo_kernel(wo_kernel),
    .bist_clock_enable(bist_clock_enable),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_value(bist_value),
    .bist_mask(bist_mask[7:6]),
    .bist_fail(bist_fail[7:6])
  );

  output_stage u_output_stage (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .tile_x0(set_wavelet.x0),
    .tile_width(set_wavelet.width),
    .wo_valid(wo_valid),
    .wo_credit(wo_credit),
    .wo_line(wo_line),
    .wo_col(wo_col),
    .wo_even(wo_even),
    .wo_odd(wo_odd),
    .wo_odd_valid(wo_odd_valid),
    .wo_last(wo_last),
    .wo_kernel(wo_kernel),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .set_release(set_release),
    .line_done(line_done),
    .busy(output_busy)
  );

  reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_domain_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .port_req(port_req),
    .port_write(port_write),
    .port_addr(port_addr),
    .port_wdata(port_wdata),
    .port_done(port_done),
    .port_rdata(port_rdata)
  );

  reg_bridge u_reg_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .main_rst_n(main_rst_n),
    .test_mode(test_mode),
    .port_req(port_req),
    .port_write(port_write),
    .port_addr(port_addr),
    .port_wdata(port_wdata),
    .port_done(port_done),
    .port_rdata(port_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  assign register_write = access_valid && access_write;

  reg_file u_reg_file (
    .clk(clk),
    .rst_n(main_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(file_rdata),
    .set_ingest(set_ingest),
    .set_ingest_valid(set_ingest_valid),
    .set_ingest_done(set_ingest_done),
    .set_wavelet(set_wavelet),
    .set_wavelet_valid(set_wavelet_valid),
    .set_release(set_release),
    .error({decoder_error, ingest_error}),
    .ingest_class(ingest_class),
    .block_done(block_done),
    .line_done(line_done),
    .busy(ingest_busy | decoder_busy | writer_busy | wavelet_busy | output_busy),
    .status_busy(status_busy)
  );

  assign access_rdata = file_rdata | test_rdata;

  // ingest takes no set while a memory test runs, and takes a set committed meanwhile once the test has ended
  assign set_ingest_offered = set_ingest_valid && !bist_running;

  // chains are stitched after placement
  assign scan_out = 9'd0;

endmodule
