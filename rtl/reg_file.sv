module reg_file (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  access_valid,
  input  logic                  access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           access_addr,
  input  logic [31:0]           access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           access_rdata,
  output htj2k_pkg::tile_set_t  set_ingest,
  output logic                  set_ingest_valid,
  input  logic                  set_ingest_done,
  output htj2k_pkg::tile_set_t  set_wavelet,
  output logic                  set_wavelet_valid,
  input  logic                  set_release,
  input  logic [1:0]            error,
  input  logic [2:0]            ingest_class,
  input  logic                  block_done,
  input  logic                  line_done,
  input  logic                  busy,
  output logic                  status_busy
);

  import htj2k_pkg::*;

  tile_set_t sets [2];
  logic [1:0] set_valid;
  logic write_pointer;
  logic ingest_pointer;
  logic wavelet_pointer;
  logic [1:0] ingested;

  logic error_flag;
  logic commit_refused;
  logic write_refused;
  logic [15:0] error_count;
  logic [31:0] block_count;
  logic [31:0] line_count;
  logic [16:0] error_sum;
  logic [2:0] error_class;
  logic [2:0] error_cause;

  // decode
  logic [13:0] word;
  logic write_access;
  logic sets_full;
  logic releasing;
  logic control_write;
  logic commit;
  logic clear;
  logic set_field_write;
  logic width_word;
  logic height_word;
  logic x0_word;
  logic mode_word;
  logic step_word;
  tile_set_t staged;

  always_comb begin
    word = access_addr[15:2];
    write_access = access_valid && access_write;
    releasing = set_release && set_valid[wavelet_pointer];
    sets_full = (set_valid == 2'b11) && !releasing;
    control_write = write_access && (word == ADDR_CONTROL[15:2]);
    commit = control_write && access_wdata[0];
    clear = control_write && access_wdata[1];
    width_word = word == ADDR_TILE_WIDTH[15:2];
    height_word = word == ADDR_TILE_HEIGHT[15:2];
    x0_word = word == ADDR_TILE_X0[15:2];
    mode_word = word == ADDR_TILE_MODE[15:2];
    step_word = word[13:4] == ADDR_STEP[15:6];
    set_field_write = write_access && (width_word || height_word || x0_word || mode_word || step_word);
    staged = sets[write_pointer];
    error_sum = {1'b0, error_count} + 17'(error[0]) + 17'(error[1]);
    // the cleanup decoder's class is kept when both sources report in one cycle
    error_class = error[1] ? 3'd7 : (error[0] ? ingest_class : 3'd0);
  end

  // parameter sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets[0] <= '0;
      sets[1] <= '0;
    end else if (set_field_write && !sets_full) begin
      if (width_word) begin
        sets[write_pointer].width <= access_wdata[9:0];
      end
      if (height_word) begin
        sets[write_pointer].height <= access_wdata[11:0];
      end
      if (x0_word) begin
        sets[write_pointer].x0 <= access_wdata[11:0];
      end
      if (mode_word) begin
        sets[write_pointer].kernel <= access_wdata[0];
        sets[write_pointer].component <= access_wdata[6:4];
      end
      if (step_word) begin
        sets[write_pointer].step[word[3:0]] <= access_wdata[15:0];
      end
    end
  end

  // a release is taken before an access of the same cycle, so the commit below may refill the released set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 2'b00;
      write_pointer <= 1'b0;
      ingest_pointer <= 1'b0;
      wavelet_pointer <= 1'b0;
      ingested <= 2'd0;
    end else begin
      if (releasing) begin
        set_valid[wavelet_pointer] <= 1'b0;
        wavelet_pointer <= !wavelet_pointer;
      end
      if (commit && !sets_full) begin
        set_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (set_ingest_done) begin
        ingest_pointer <= !ingest_pointer;
      end
      ingested <= ingested + 2'(set_ingest_done) - 2'(releasing && (ingested != 2'd0));
    end
  end

  assign set_ingest = sets[ingest_pointer];
  assign set_ingest_valid = set_valid[ingest_pointer] && (ingested != 2'd2);
  assign set_wavelet = sets[wavelet_pointer];
  assign set_wavelet_valid = set_valid[wavelet_pointer];
  assign status_busy = busy || (ingested != 2'd0);

  // status and counters; an event in the same cycle as CLEAR is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
      commit_refused <= 1'b0;
      write_refused <= 1'b0;
      error_count <= '0;
      block_count <= '0;
      line_count <= '0;
    end else begin
      if (clear) begin
        error_flag <= |error;
        commit_refused <= commit && sets_full;
        write_refused <= 1'b0;
        error_count <= 16'(error[0]) + 16'(error[1]);
      end else begin
        if (|error) begin
          error_flag <= 1'b1;
          error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
        end
        if (commit && sets_full) begin
          commit_refused <= 1'b1;
        end
        if (set_field_write && sets_full) begin
          write_refused <= 1'b1;
        end
      end
      if (block_done) begin
        block_count <= block_count + 32'd1;
      end
      if (line_done) begin
        line_count <= line_count + 32'd1;
      end
    end
  end

  // class of the first error after reset or CLEAR; an error in the cycle of CLEAR leaves its class
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_cause <= '0;
    end else if (clear || !error_flag) begin
      error_cause <= error_class;
    end
  end

  // read
  always_comb begin
    access_rdata = '0;
    case (access_addr[15:2])
      ADDR_ID[15:2]: access_rdata = DECODER_ID;
      ADDR_STATUS[15:2]: access_rdata = {26'd0, write_refused, commit_refused, error_flag, status_busy,
                                         2'(set_valid[0]) + 2'(set_valid[1])};
      ADDR_ERROR_COUNT[15:2]: access_rdata = {16'd0, error_count};
      ADDR_BLOCK_COUNT[15:2]: access_rdata = block_count;
      ADDR_LINE_COUNT[15:2]: access_rdata = line_count;
      ADDR_ERROR_CAUSE[15:2]: access_rdata = {29'd0, error_cause};
      ADDR_TILE_WIDTH[15:2]: access_rdata = {22'd0, staged.width};
      ADDR_TILE_HEIGHT[15:2]: access_rdata = {20'd0, staged.height};
      ADDR_TILE_X0[15:2]: access_rdata = {20'd0, staged.x0};
      ADDR_TILE_MODE[15:2]: access_rdata = {25'd0, staged.component, 3'd0, staged.kernel};
      default: begin
        if (step_word) begin
          access_rdata = {16'd0, staged.step[word[3:0]]};
        end
      end
    endcase
  end

endmodule
