package htj2k_pkg;

  localparam logic [31:0] DECODER_ID = 32'h4854_4A32;
  localparam logic [7:0] HEADER_MARKER = 8'hA5;
  localparam logic [3:0] LL5_SUBBAND = 4'd15;
  localparam int unsigned OUTPUT_GROUPS = 9;

  // orientation codes of the header and descriptor
  localparam logic [1:0] ORIENT_LL = 2'd0;
  localparam logic [1:0] ORIENT_HL = 2'd1;
  localparam logic [1:0] ORIENT_LH = 2'd2;
  localparam logic [1:0] ORIENT_HH = 2'd3;

  // register byte addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_ERROR_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_BLOCK_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_LINE_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_ERROR_CAUSE = 16'h0018;
  localparam logic [15:0] ADDR_TILE_WIDTH = 16'h0020;
  localparam logic [15:0] ADDR_TILE_HEIGHT = 16'h0024;
  localparam logic [15:0] ADDR_TILE_X0 = 16'h0028;
  localparam logic [15:0] ADDR_TILE_MODE = 16'h002C;
  localparam logic [15:0] ADDR_STEP = 16'h0040;
  localparam logic [15:0] ADDR_MBIST_CONTROL = 16'h00C0;
  localparam logic [15:0] ADDR_MBIST_STATUS = 16'h00C4;
  localparam logic [15:0] ADDR_MBIST_FAIL = 16'h00C8;

  typedef struct packed {
    logic [9:0] width;
    logic [11:0] height;
    logic [11:0] x0;
    logic kernel;
    logic [2:0] component;
    logic [15:0][15:0] step;
  } tile_set_t;

  // buf_id names the buffer index, since buf is a keyword
  typedef struct packed {
    logic [2:0] level;
    logic [1:0] orient;
    logic [2:0] component;
    logic [7:0] stripe;
    logic [8:0] col_start;
    logic [7:0] width;
    logic [2:0] height;
    logic [3:0] zblk;
    logic [11:0] lcup;
    logic [11:0] scup;
    logic buf_id;
    logic zero;
    logic last_in_stripe;
    logic last_in_component;
  } block_desc_t;

  function automatic logic [3:0] subband_index(input logic [2:0] level, input logic [1:0] orient);
    logic [3:0] level_base;
    logic [3:0] index;
    level_base = {1'b0, level} - 4'd1;
    if (orient == ORIENT_LL) begin
      index = LL5_SUBBAND;
    end else begin
      index = (level_base << 1) + level_base + {2'b00, orient} - 4'd1;
    end
    return index;
  endfunction

endpackage
