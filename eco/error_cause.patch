Release 1.2.1: ERROR_CAUSE register at 0x0018, a metal-only ECO on release 1.2.
Applied by make to a copy of the release 1.2 tree (patch -p1 --fuzz=0); the tree itself stays as release 1.2.
Register file: three class bits, loaded while STATUS [3] is clear or CLEAR is written, read at 0x0018.
Ingest: one flop marks a dropped packet; the class of an error pulse is the zero reason plus one, or 6.
The cleanup decoder's class is 7 and is kept when both sources report in one cycle.

diff -ruN a/rtl/htj2k_decoder.sv b/rtl/htj2k_decoder.sv
--- a/rtl/htj2k_decoder.sv
+++ b/rtl/htj2k_decoder.sv
@@ -153,6 +153,7 @@
   logic [31:0] access_wdata;
   logic [31:0] access_rdata;
   logic register_write;
+  logic [2:0] ingest_class;
 
   segment_ingest u_segment_ingest (
     .clk(clk),
@@ -176,6 +177,7 @@
     .buf_release(buf_release),
     .buf_release_id(buf_release_id),
     .error(ingest_error),
+    .error_class(ingest_class),
     .busy(ingest_busy)
   );
 
@@ -397,6 +399,7 @@
     .set_wavelet_valid(set_wavelet_valid),
     .set_release(set_release),
     .error({decoder_error, ingest_error}),
+    .ingest_class(ingest_class),
     .block_done(block_done),
     .line_done(line_done),
     .busy(ingest_busy | decoder_busy | writer_busy | wavelet_busy | output_busy)
diff -ruN a/rtl/htj2k_pkg.sv b/rtl/htj2k_pkg.sv
--- a/rtl/htj2k_pkg.sv
+++ b/rtl/htj2k_pkg.sv
@@ -18,6 +18,7 @@
   localparam logic [15:0] ADDR_ERROR_COUNT = 16'h000C;
   localparam logic [15:0] ADDR_BLOCK_COUNT = 16'h0010;
   localparam logic [15:0] ADDR_LINE_COUNT = 16'h0014;
+  localparam logic [15:0] ADDR_ERROR_CAUSE = 16'h0018;
   localparam logic [15:0] ADDR_TILE_WIDTH = 16'h0020;
   localparam logic [15:0] ADDR_TILE_HEIGHT = 16'h0024;
   localparam logic [15:0] ADDR_TILE_X0 = 16'h0028;
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -15,6 +15,7 @@
   output logic                  set_wavelet_valid,
   input  logic                  set_release,
   input  logic [1:0]            error,
+  input  logic [2:0]            ingest_class,
   input  logic                  block_done,
   input  logic                  line_done,
   input  logic                  busy
@@ -36,6 +37,8 @@
   logic [31:0] block_count;
   logic [31:0] line_count;
   logic [16:0] error_sum;
+  logic [2:0] error_class;
+  logic [2:0] error_cause;
 
   // decode
   logic [13:0] word;
@@ -69,6 +72,8 @@
     set_field_write = write_access && (width_word || height_word || x0_word || mode_word || step_word);
     staged = sets[write_pointer];
     error_sum = {1'b0, error_count} + 17'(error[0]) + 17'(error[1]);
+    // the cleanup decoder's class is kept when both sources report in one cycle
+    error_class = error[1] ? 3'd7 : (error[0] ? ingest_class : 3'd0);
   end
 
   // parameter sets
@@ -161,6 +166,15 @@
     end
   end
 
+  // class of the first error after reset or CLEAR; an error in the cycle of CLEAR leaves its class
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_cause <= '0;
+    end else if (clear || !error_flag) begin
+      error_cause <= error_class;
+    end
+  end
+
   // read
   always_comb begin
     access_rdata = '0;
@@ -171,6 +185,7 @@
       ADDR_ERROR_COUNT[15:2]: access_rdata = {16'd0, error_count};
       ADDR_BLOCK_COUNT[15:2]: access_rdata = block_count;
       ADDR_LINE_COUNT[15:2]: access_rdata = line_count;
+      ADDR_ERROR_CAUSE[15:2]: access_rdata = {29'd0, error_cause};
       ADDR_TILE_WIDTH[15:2]: access_rdata = {22'd0, staged.width};
       ADDR_TILE_HEIGHT[15:2]: access_rdata = {20'd0, staged.height};
       ADDR_TILE_X0[15:2]: access_rdata = {20'd0, staged.x0};
diff -ruN a/rtl/segment_ingest.sv b/rtl/segment_ingest.sv
--- a/rtl/segment_ingest.sv
+++ b/rtl/segment_ingest.sv
@@ -24,6 +24,7 @@
   input  logic                     buf_release,
   input  logic                     buf_release_id,
   output logic                     error,
+  output logic [2:0]               error_class,
   output logic                     busy
 );
 
@@ -54,6 +55,7 @@
   state_t state;
   state_t consume_next;
   zero_reason_t zero_reason;
+  logic dropped;
 
   logic gated_clk;
   logic clock_enable;
@@ -196,6 +198,10 @@
   assign order_start = (state == NEED_SET) && set_ingest_valid;
   assign order_query = (state == CHECK) && order_valid && !header_bad && (header_component == component);
 
+  // class of the error pulse: the reason of a zeroed code-block plus one, or a dropped packet; the reason is
+  // stable in the cycle of the pulse
+  assign error_class = dropped ? 3'd6 : 3'(zero_reason) + 3'd1;
+
   assign s_axis_tready = (state == CONSUME) || (state == DATA) || (state == SKIP);
   assign set_ingest_done = state == FINISH;
   assign busy = (state != NEED_SET) || (queue_count != 2'd0) || (buffer_owned != 2'b00);
@@ -215,8 +221,10 @@
       segment_buffer <= 1'b0;
       header_last <= 1'b0;
       error <= 1'b0;
+      dropped <= 1'b0;
     end else begin
       error <= 1'b0;
+      dropped <= 1'b0;
 
       if (buf_release) begin
         buffer_owned[buf_release_id] <= 1'b0;
@@ -258,6 +266,7 @@
                 state <= ZERO;
               end else begin
                 error <= 1'b1;
+                dropped <= 1'b1;
                 consume_next <= SKIP;
                 state <= CONSUME;
               end
@@ -279,6 +288,7 @@
               state <= ZERO;
             end else begin
               error <= 1'b1;
+              dropped <= 1'b1;
               consume_next <= SKIP;
               state <= CONSUME;
             end
