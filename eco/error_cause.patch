Release 1.2.1: ERROR_CAUSE register at 0x0018, a metal-only ECO on release 1.2.
Applied by make to a copy of the release 1.2 tree (patch -p1 --fuzz=0); the tree itself stays as release 1.2.
Register file: three class bits, loaded while STATUS [3] is clear or CLEAR is written, read at 0x0018.
Ingest: one flop marks a dropped packet; the class of an error pulse is the zero reason plus one, or 6.
The cleanup decoder's class is 7 and is kept when both sources report in one cycle.
Bench: 0x0018 leaves the unmapped list; run error_cause reads every class and sweeps CLEAR and the resets.
Model: the class of each error for the cases in tests/cases/bench_1_2_1; tests/unit: the register file's own testbench.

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
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
   ],
   "inc": [],
   "data": [
-   "tests/cases/bench"
+   "tests/cases/bench",
+   "tests/cases/bench_1_2_1"
   ],
   "seconds": 10,
   "timescale": "1ns/1ps",
@@ -77,7 +78,8 @@
    "+test=errors",
    "+test=registers",
    "+test=resets +seed=5",
-   "+test=components"
+   "+test=components",
+   "+test=error_cause"
   ]
  },
  "spec": "doc/interface.rst",
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,9 +14,15 @@
 CASE_END = 0x454E4421
 COMPONENT_WORDS = 32
 FLAG_CHAIN = 1
+FLAG_SWEEP = 2
 GENERATED = "// generated by model/gen_cases.py, do not edit\n"
 RECORD_NOTE = ("// magic, count, then 32 words per tile-component: W, H, x0, TILE_MODE, STEP[0..15], first input beat, "
                "input beats, first expected beat, errors, code-blocks, packets, flags, expected sum, input sum\n")
+# the release 1.2.1 cases go into the checkout that runs this copy of the model, beside the release 1.2 cases
+CAUSE_ROOT = os.path.join("tests", "cases", "bench_1_2_1")
+CAUSE_GENERATED = "// generated by model/gen_cases.py of the release 1.2.1 copy (eco/error_cause.patch), do not edit\n"
+CAUSE_NOTE = ("// words 29 to 31: ERROR_CAUSE after the tile-component, input beats up to the end of the packet of its "
+              "first error, class of its second error\n")
 
 
 def make_image(W, H, seed):
@@ -170,7 +176,25 @@
     return best
 
 
-def write_case(name, entries, root=ROOT):
+def first_cause(entries, index):
+    entry = entries[index]
+    following = entries[index + 1].packets[0] if entry.flags & FLAG_CHAIN else None
+    events = stream.error_events(entry.component, entry.packets, following)
+    if len(events) != entry.errors:
+        raise ValueError(f"{entry.note}: the model gives {len(events)} errors, the case {entry.errors}")
+    if not events:
+        return 0, 0, 0
+    first_packet, cause = events[0]
+    if cause == stream.CAUSE_UNDECODABLE and any(event != stream.CAUSE_UNDECODABLE for _, event in events):
+        raise ValueError(f"{entry.note}: a decoder error ahead of an ingest error leaves the first class to timing")
+    beats = sum(len(packet.beats()) for packet in entry.packets[:first_packet + 1])
+    second = events[1][1] if len(events) > 1 else 0
+    if entry.flags & FLAG_SWEEP and (len(events) < 2 or events[1][0] != first_packet + 1 or second == cause):
+        raise ValueError(f"{entry.note}: the sweep needs a second error of another class in the next packet")
+    return cause, beats, second
+
+
+def write_case(name, entries, root=ROOT, causes=False):
     folder = os.path.join(root, name)
     os.makedirs(folder, exist_ok=True)
     words = [CASE_MAGIC, len(entries)]
@@ -197,22 +221,27 @@
         record = component.registers()
         record += [in_start, len(input_lines) - in_start, exp_start, entry.errors, len(component.order),
                    len(entry.packets), entry.flags, expected_sum & 0xFFFFFFFF, input_sum & 0xFFFFFFFF]
+        if causes:
+            record += first_cause(entries, index)
         record += [0] * (COMPONENT_WORDS - len(record))
         words += record
         comments.append(f"// component {index}: {component.W}x{component.H} x0 {component.x0} "
                         f"{'5/3' if component.kernel else '9/7'} number {component.number}, {entry.note}, "
                         f"{len(entry.packets)} packets, {component.segment_bytes()} segment bytes")
     words.append(CASE_END)
+    generated = CAUSE_GENERATED if causes else GENERATED
     with open(os.path.join(folder, "case.hex"), "w") as handle:
-        handle.write(GENERATED)
+        handle.write(generated)
         handle.write(RECORD_NOTE)
+        if causes:
+            handle.write(CAUSE_NOTE)
         handle.write("".join(line + "\n" for line in comments))
         handle.write("".join(f"{word:08x}\n" for word in words))
     with open(os.path.join(folder, "input.hex"), "w") as handle:
-        handle.write(GENERATED)
+        handle.write(generated)
         handle.write("\n".join(input_lines) + "\n")
     with open(os.path.join(folder, "expected.hex"), "w") as handle:
-        handle.write(GENERATED)
+        handle.write(generated)
         handle.write("\n".join(expected_lines) + "\n")
     samples = sum(entry.component.W * entry.component.H for entry in entries)
     print(f"{name}: {len(entries)} components, {len(input_lines)} input beats, {samples} samples")
@@ -281,7 +310,7 @@
     write_case("stalls", entries)
 
 
-def case_errors():
+def error_entries():
     entries = []
 
     base = encode(64, 64, 0, 0, 0, 501, WORKLOAD_SCALE)
@@ -382,8 +411,26 @@
     entries.append(zeroed(base, packets, base.order[-missing:], missing, FLAG_CHAIN,
                           "last code-blocks missing, next component follows"))
     entries.append(clean(encode(64, 64, 144, 0, 1, 511, WORKLOAD_SCALE)))
+    return entries
+
+
+def case_errors():
+    write_case("errors", error_entries())
+
 
-    write_case("errors", entries)
+# every error of the errors case with the class that it leaves, then a small component that starts with a dropped
+# packet and a bad header, against whose errors CLEAR and the resets are swept
+def case_error_cause():
+    if not os.path.isdir(os.path.join("tests", "cases", "bench")):
+        raise ValueError("run from the repository root, where the cases of release 1.2 are")
+    entries = error_entries()
+    base = encode(32, 64, 256, 0, 7, 519, WORKLOAD_SCALE)
+    other = encode(32, 64, 256, 0, 3, 520, WORKLOAD_SCALE)
+    packets = list(base.packets)
+    packets[0] = stream.Packet(packets[0].with_header(lcup=0).header, b"", key=base.order[0])
+    entries.append(zeroed(base, [other.packets[0]] + packets, [base.order[0]], 2, FLAG_SWEEP,
+                          "code-block of another component, then a first header with tlast and Lcup 0"))
+    write_case("error_cause", entries, root=CAUSE_ROOT, causes=True)
 
 
 def case_registers():
@@ -424,6 +471,7 @@
     "resets": case_resets,
     "components": case_components,
     "latency": case_latency,
+    "error_cause": case_error_cause,
 }
 
 
diff -ruN a/model/stream.py b/model/stream.py
--- a/model/stream.py
+++ b/model/stream.py
@@ -162,3 +162,86 @@
         if not replaced:
             self._expected = samples
         return samples
+
+
+# ERROR_CAUSE classes from release 1.2.1
+CAUSE_BAD_HEADER = 1
+CAUSE_SKIPPED = 2
+CAUSE_OUTSTANDING = 3
+CAUSE_SHORT = 4
+CAUSE_OVERLONG = 5
+CAUSE_DROPPED = 6
+CAUSE_UNDECODABLE = 7
+
+
+def header_bad(packet):
+    fields = unpack_header(packet.header)
+    return (fields["marker"] != HEADER_MARKER or (packet.header >> 48) & 0xFF != 0 or len(packet.beats()) == 1
+            or not 1 <= fields["lcup"] <= SEGMENT_BYTES or not 2 <= fields["scup"] <= fields["lcup"]
+            or fields["zblk"] > 15)
+
+
+def first_block_shape(packet):
+    fields = unpack_header(packet.header)
+    return fields["level"] == 5 and fields["orient"] == 0 and fields["stripe"] == 0
+
+
+def order_index(component, packet):
+    fields = unpack_header(packet.header)
+    matches = [index for index, (level, orient, stripe, column) in enumerate(component.order)
+               if (level, orient, stripe, column & 0x7) ==
+               (fields["level"], fields["orient"], fields["stripe"], fields["column"])]
+    if len(matches) > 1:
+        raise ValueError(f"header {packet.header:016x} matches {len(matches)} code-blocks")
+    return matches[0] if matches else None
+
+
+# (packet index, class) of every error of one tile-component, in the order in which ingest meets them. A decoder
+# error stands at the packet of its code-block, although it reaches the register file later. next_packet is the first
+# packet of the next tile-component, which ends this one when it starts another component.
+def error_events(component, packets, next_packet=None):
+    events = []
+    position = 0
+    started = False
+    for index, packet in enumerate(packets):
+        if position == len(component.order):
+            raise ValueError(f"packet {index} follows the last code-block of the tile-component")
+        fields = unpack_header(packet.header)
+        if header_bad(packet):
+            events.append((index, CAUSE_BAD_HEADER))
+            position += 1
+            started = True
+            continue
+        if fields["component"] != component.number:
+            if started and first_block_shape(packet):
+                raise ValueError(f"packet {index} starts another component inside the packet list")
+            events.append((index, CAUSE_DROPPED))
+            continue
+        target = order_index(component, packet)
+        if target is None:
+            events.append((index, CAUSE_BAD_HEADER))
+            position += 1
+            started = True
+            continue
+        if target < position:
+            events.append((index, CAUSE_DROPPED))
+            continue
+        while position < target:
+            events.append((index, CAUSE_SKIPPED))
+            position += 1
+        started = True
+        position += 1
+        data_beats = len(packet.beats()) - 1
+        needed = (fields["lcup"] + 7) // 8
+        if data_beats < needed:
+            events.append((index, CAUSE_SHORT))
+        elif data_beats > needed:
+            events.append((index, CAUSE_OVERLONG))
+        elif component.decoded_rows(packet)[1]:
+            events.append((index, CAUSE_UNDECODABLE))
+    if position < len(component.order):
+        if next_packet is None or not started or header_bad(next_packet) or not first_block_shape(next_packet) \
+                or unpack_header(next_packet.header)["component"] == component.number:
+            raise ValueError("the tile-component ends with code-blocks outstanding and no next component")
+        events += [(len(packets), CAUSE_OUTSTANDING)] * (len(component.order) - position)
+    return events
diff -ruN a/tb/tb_htj2k_decoder.sv b/tb/tb_htj2k_decoder.sv
--- a/tb/tb_htj2k_decoder.sv
+++ b/tb/tb_htj2k_decoder.sv
@@ -3,6 +3,7 @@
 module tb_htj2k_decoder;
 
   localparam string CASE_ROOT = "tests/cases/bench/";
+  localparam string CAUSE_CASE_ROOT = "tests/cases/bench_1_2_1/";
   localparam int MAX_COMPONENTS = 16;
   localparam int COMPONENT_WORDS = 32;
   localparam int CASE_WORDS = 3 + MAX_COMPONENTS * COMPONENT_WORDS;
@@ -11,6 +12,7 @@
   localparam logic [31:0] CASE_MAGIC = 32'h4854_4A43;
   localparam logic [31:0] CASE_END = 32'h454E_4421;
   localparam int FLAG_CHAIN = 1;
+  localparam int FLAG_SWEEP = 2;
 
   localparam real REG_PERIOD_NS = 20.0;
   localparam real REG_PHASE_NS = 3.1;
@@ -25,6 +27,7 @@
   localparam logic [15:0] ADDR_ERROR_COUNT = 16'h000C;
   localparam logic [15:0] ADDR_BLOCK_COUNT = 16'h0010;
   localparam logic [15:0] ADDR_LINE_COUNT = 16'h0014;
+  localparam logic [15:0] ADDR_ERROR_CAUSE = 16'h0018;
   localparam logic [15:0] ADDR_TILE_WIDTH = 16'h0020;
   localparam logic [15:0] ADDR_TILE_HEIGHT = 16'h0024;
   localparam logic [15:0] ADDR_TILE_X0 = 16'h0028;
@@ -186,10 +189,22 @@
     return field(component, 26);
   endfunction
 
+  function automatic int component_cause(input int component);
+    return field(component, 29);
+  endfunction
+
+  function automatic int cause_beats(input int component);
+    return field(component, 30);
+  endfunction
+
+  function automatic int second_cause(input int component);
+    return field(component, 31);
+  endfunction
+
   task automatic load_case(input string name);
     string folder;
     logic [31:0] sum;
-    folder = {CASE_ROOT, name};
+    folder = {name == "error_cause" ? CAUSE_CASE_ROOT : CASE_ROOT, name};
     for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
     $readmemh({folder, "/case.hex"}, case_words);
     if (case_words[0] !== CASE_MAGIC) fail({"cannot read ", folder, "/case.hex"});
@@ -695,15 +710,17 @@
   // registers
   task automatic test_register_map();
     logic [31:0] value;
-    logic [15:0] unmapped [6] = '{16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h0080, 16'hFFFC};
+    logic [15:0] unmapped [5] = '{16'h001C, 16'h0030, 16'h003C, 16'h0080, 16'hFFFC};
     logic [31:0] masks [4] = '{32'h3FF, 32'hFFF, 32'hFFF, 32'h71};
-    logic [15:0] read_only [5] = '{ADDR_ID, ADDR_STATUS, ADDR_ERROR_COUNT, ADDR_BLOCK_COUNT, ADDR_LINE_COUNT};
+    logic [15:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_ERROR_COUNT, ADDR_BLOCK_COUNT, ADDR_LINE_COUNT,
+                                   ADDR_ERROR_CAUSE};
 
     // reset values
     expect_register(ADDR_ID, ID_VALUE, '1, "ID after reset");
     expect_register(ADDR_STATUS, 0, '1, "STATUS after reset");
     expect_register(ADDR_CONTROL, 0, '1, "CONTROL read");
     expect_counters(0, 0, 0, "after reset");
+    expect_register(ADDR_ERROR_CAUSE, 0, '1, "ERROR_CAUSE after reset");
     for (int i = 0; i < 4; i++) expect_register(ADDR_TILE_WIDTH + 16'(4 * i), 0, '1, "TILE after reset");
     for (int b = 0; b < 16; b++) expect_register(ADDR_STEP + 16'(4 * b), 0, '1, "STEP after reset");
     foreach (unmapped[i]) expect_register(unmapped[i], 0, '1, "unmapped address");
@@ -714,6 +731,7 @@
     expect_register(ADDR_ID, ID_VALUE, '1, "ID after a write");
     expect_register(ADDR_STATUS, 0, '1, "STATUS after writes to read-only and unmapped addresses");
     expect_counters(0, 0, 0, "after writes to read-only registers");
+    expect_register(ADDR_ERROR_CAUSE, 0, '1, "ERROR_CAUSE after a write");
     foreach (unmapped[i]) expect_register(unmapped[i], 0, '1, "unmapped address after a write");
     for (int i = 0; i < 4; i++) expect_register(ADDR_TILE_WIDTH + 16'(4 * i), 0, '1, "TILE after unmapped writes");
 
@@ -986,6 +1004,191 @@
     expect_idle(1'b0, "end of the reset run");
   endtask
 
+  // error cause
+  localparam int CLEAR_SWEEP_CYCLES = 24;
+  localparam int RESET_SWEEP_CYCLES = 12;
+  localparam real PHASE_TOLERANCE_NS = 0.4;
+
+  realtime clk_edge_at = 0;
+  always @(posedge clk) clk_edge_at = $realtime;
+
+  // A CLEAR started on a reg_clk edge at this phase after clk acts the same number of clk cycles later every time,
+  // because the next eight reg_clk edges all keep clear of clk edges. The sweep then moves the error against it by
+  // exactly one cycle a step.
+  function automatic real clear_phase();
+    real best;
+    real margin;
+    real phase;
+    real worst;
+    real offset;
+    best = 0.0;
+    margin = -1.0;
+    for (int step = 0; step < 200; step++) begin
+      phase = period_ns * step / 200.0;
+      worst = period_ns;
+      for (int k = 0; k < 8; k++) begin
+        offset = phase + k * REG_PERIOD_NS;
+        offset -= period_ns * $floor(offset / period_ns);
+        if (offset < worst) worst = offset;
+        if (period_ns - offset < worst) worst = period_ns - offset;
+      end
+      if (worst > margin) begin
+        margin = worst;
+        best = phase;
+      end
+    end
+    return best;
+  endfunction
+
+  task automatic wait_phase(input real phase);
+    int edges;
+    real since_clk;
+    edges = 0;
+    do begin
+      @(posedge reg_clk);
+      since_clk = $realtime - clk_edge_at;
+      edges++;
+      if (edges > 10000) fail("no reg_clk edge at the phase of the CLEAR sweep");
+    end while (since_clk < phase - PHASE_TOLERANCE_NS || since_clk > phase + PHASE_TOLERANCE_NS);
+  endtask
+
+  task automatic expect_cause(input int errors, input int cause, input string what);
+    expect_register(ADDR_ERROR_COUNT, 32'(errors), '1, {what, ": ERROR_COUNT"});
+    expect_register(ADDR_ERROR_CAUSE, 32'(cause), '1, {what, ": ERROR_CAUSE"});
+  endtask
+
+  // every class after its error, with CLEAR between
+  task automatic test_cause_classes();
+    int first;
+    int last;
+    int errors;
+    int cause;
+    logic [7:0] seen;
+    seen = '0;
+    first = 0;
+    while (first < components) begin
+      last = first;
+      while (component_flags(last) & FLAG_CHAIN) last++;
+      reg_write_word(ADDR_CONTROL, CONTROL_CLEAR);
+      expect_cause(0, 0, $sformatf("CLEAR before component %0d", first));
+      for (int c = first; c <= last; c++) begin
+        sink_queue.push_back(c);
+        wait_set_free();
+        program_set(c, 1'b1);
+      end
+      stream_components(first, last);
+      wait_done(last + 1, $sformatf("error cause, component %0d", last));
+      errors = sum_field(first, last, 23);
+      cause = 0;
+      for (int c = last; c >= first; c--) if (component_errors(c) != 0) cause = component_cause(c);
+      expect_cause(errors, cause, $sformatf("error cause, after component %0d", last));
+      seen[cause] = 1'b1;
+      first = last + 1;
+    end
+    if (seen[7:1] != 7'h7F) fail($sformatf("the error_cause case leaves classes 0x%02h, not all of 1 to 7", seen));
+
+    reg_write_word(ADDR_ERROR_CAUSE, 32'hFFFF_FFFF);
+    expect_register(ADDR_ERROR_CAUSE, 32'(cause), '1, "ERROR_CAUSE after a write");
+    expect_register(16'h001C, 0, '1, "0x001C beside a set ERROR_CAUSE");
+  endtask
+
+  // the first error sets the class, then the CLEAR starts offset cycles ahead of the packet of the second error
+  task automatic test_cause_clear_sweep(input int component);
+    real phase;
+    logic [31:0] unused;
+    logic [31:0] count;
+    logic [31:0] cause;
+    bit completed;
+    int counted_from;
+    int second_start;
+    int second_beats;
+    phase = clear_phase();
+    counted_from = -1;
+    second_start = input_start(component) + cause_beats(component);
+    second_beats = 1;
+    while (!input_beats[second_start + second_beats - 1][72]) second_beats++;
+    for (int offset = 0; offset < CLEAR_SWEEP_CYCLES; offset++) begin
+      reset_pulse(1'b1, 1'b0);
+      program_set(component, 1'b1);
+      stream_beats(input_start(component), cause_beats(component), 1'b1);
+      expect_cause(1, component_cause(component), $sformatf("first error of CLEAR sweep %0d", offset));
+      wait_phase(phase);
+      #1;
+      fork
+        begin
+          reg_transfer(1'b1, ADDR_CONTROL, CONTROL_CLEAR, 1'b0, unused, completed);
+          if (!completed) fail("CLEAR of the sweep was cut off");
+        end
+        begin
+          repeat (offset) @(posedge clk);
+          stream_beats(second_start, second_beats, 1'b1);
+        end
+      join
+      repeat (8) @(posedge clk);
+      reg_read_word(ADDR_ERROR_COUNT, count);
+      reg_read_word(ADDR_ERROR_CAUSE, cause);
+      if ((cause != 0) != (count != 0) || count > 1 || (count != 0 && cause != 32'(second_cause(component))))
+        mismatch($sformatf("CLEAR started %0d cycles ahead of the second packet: ERROR_COUNT %0d, ERROR_CAUSE %0d",
+                           offset, count, cause));
+      if (count != 0 && counted_from < 0) counted_from = offset;
+      if (count == 0 && counted_from >= 0)
+        mismatch($sformatf("CLEAR started %0d cycles ahead of the second packet cleared its error (kept from %0d)",
+                           offset, counted_from));
+    end
+    if (counted_from <= 0) fail($sformatf("the CLEAR sweep did not cross the error (counted from %0d)", counted_from));
+    $display("CLEAR sweep: the second error is kept from %0d of %0d cycles", counted_from, CLEAR_SWEEP_CYCLES);
+  endtask
+
+  // rst_n, then reg_rst_n, in each cycle around the sweep component's first error
+  task automatic test_cause_reset_sweep(input int component);
+    int cause;
+    cause = component_cause(component);
+    for (int offset = 0; offset < RESET_SWEEP_CYCLES; offset++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        reset_pulse(1'b1, 1'b0);
+        program_set(component, 1'b1);
+        fork
+          stream_beats(input_start(component), cause_beats(component), 1'b1);
+          begin
+            repeat (offset + 1) @(posedge clk);
+            #(0.7);
+            if (kind == 0) begin
+              source_abort = 1'b1;
+              reset_pulse(1'b1, 1'b0);
+            end else begin
+              reset_pulse(1'b0, 1'b1);
+            end
+          end
+        join
+        source_abort = 1'b0;
+        repeat (8) @(posedge clk);
+        if (kind == 0) begin
+          expect_cause(0, 0, $sformatf("rst_n %0d cycles into the stream", offset));
+          expect_register(ADDR_STATUS, 0, '1, $sformatf("rst_n %0d cycles into the stream", offset));
+          program_set(component, 1'b1);
+          stream_beats(input_start(component), cause_beats(component), 1'b1);
+          repeat (8) @(posedge clk);
+          expect_cause(1, cause, $sformatf("first error after rst_n %0d cycles into the stream", offset));
+        end else begin
+          expect_cause(1, cause, $sformatf("reg_rst_n %0d cycles into the stream", offset));
+        end
+      end
+    end
+  endtask
+
+  task automatic test_error_cause();
+    int sweep;
+    cycle_limit = 1_500_000;
+    sweep = -1;
+    for (int c = 0; c < components; c++) if (component_flags(c) & FLAG_SWEEP) sweep = c;
+    if (sweep < 0 || second_cause(sweep) == 0) fail("the error_cause case has no component to sweep");
+    test_cause_classes();
+    test_cause_clear_sweep(sweep);
+    test_cause_reset_sweep(sweep);
+    reset_pulse(1'b1, 1'b0);
+    expect_cause(0, 0, "end of the error cause run");
+  endtask
+
   initial begin
     foreach (component_mismatches[c]) component_mismatches[c] = 0;
     if (!$value$plusargs("test=%s", test_name)) fail("no +test given");
@@ -1001,6 +1204,7 @@
     else if (test_name == "registers") test_registers();
     else if (test_name == "resets") test_resets();
     else if (test_name == "components") test_components();
+    else if (test_name == "error_cause") test_error_cause();
     else fail({"unknown test ", test_name});
     repeat (20) @(posedge clk);
     if (sink_queue.size() != 0 || sink_component >= 0) mismatch("output ended before every tile-component completed");
diff -ruN a/tests/unit/reg_file_cause_tb.sv b/tests/unit/reg_file_cause_tb.sv
--- /dev/null
+++ b/tests/unit/reg_file_cause_tb.sv
@@ -0,0 +1,278 @@
+`timescale 1ns / 1ps
+
+module reg_file_cause_tb;
+
+  import htj2k_pkg::*;
+
+  localparam logic [31:0] CONTROL_CLEAR = 32'h2;
+  localparam int RANDOM_CYCLES = 4000;
+  localparam int MAX_REPORTED = 20;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic access_valid = 1'b0;
+  logic access_write = 1'b0;
+  logic [15:0] access_addr = '0;
+  logic [31:0] access_wdata = '0;
+  logic [31:0] access_rdata;
+  logic [1:0] error = 2'b00;
+  logic [2:0] ingest_class = 3'd0;
+  /* verilator lint_off UNUSEDSIGNAL */
+  tile_set_t set_ingest;
+  logic set_ingest_valid;
+  tile_set_t set_wavelet;
+  logic set_wavelet_valid;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  reg_file dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .access_valid(access_valid),
+    .access_write(access_write),
+    .access_addr(access_addr),
+    .access_wdata(access_wdata),
+    .access_rdata(access_rdata),
+    .set_ingest(set_ingest),
+    .set_ingest_valid(set_ingest_valid),
+    .set_ingest_done(1'b0),
+    .set_wavelet(set_wavelet),
+    .set_wavelet_valid(set_wavelet_valid),
+    .set_release(1'b0),
+    .error(error),
+    .ingest_class(ingest_class),
+    .block_done(1'b0),
+    .line_done(1'b0),
+    .busy(1'b0)
+  );
+
+  always #5 clk = ~clk;
+
+  int failures = 0;
+  int checks = 0;
+
+  task automatic check(input logic [31:0] value, input logic [31:0] expected, input string what);
+    checks++;
+    if (value !== expected) begin
+      failures++;
+      if (failures <= MAX_REPORTED) $display("UNIT FAIL %s: read 0x%08h, expected 0x%08h", what, value, expected);
+    end
+  endtask
+
+  // inputs change 1 ns after an edge and are taken at the next one
+  task automatic step();
+    @(posedge clk);
+    #1;
+    error = 2'b00;
+    access_valid = 1'b0;
+    access_write = 1'b0;
+  endtask
+
+  task automatic report(input logic [1:0] errors, input logic [2:0] class_value);
+    error = errors;
+    ingest_class = class_value;
+  endtask
+
+  task automatic clear();
+    access_valid = 1'b1;
+    access_write = 1'b1;
+    access_addr = ADDR_CONTROL;
+    access_wdata = CONTROL_CLEAR;
+  endtask
+
+  // a read is combinational on the access port, so it takes no cycle
+  task automatic expect_registers(input int count, input int cause, input string what);
+    logic [31:0] value;
+    access_valid = 1'b1;
+    access_write = 1'b0;
+    access_addr = ADDR_ERROR_COUNT;
+    #0.1;
+    check(access_rdata, 32'(count), {what, ": ERROR_COUNT"});
+    access_addr = ADDR_ERROR_CAUSE;
+    #0.1;
+    check(access_rdata, 32'(cause), {what, ": ERROR_CAUSE"});
+    access_addr = ADDR_STATUS;
+    #0.1;
+    value = access_rdata;
+    check({31'd0, value[3]}, 32'(count != 0), {what, ": STATUS [3]"});
+    access_valid = 1'b0;
+  endtask
+
+  task automatic fresh(input string what);
+    clear();
+    step();
+    expect_registers(0, 0, {what, ", after CLEAR"});
+  endtask
+
+  // reference: the first error after reset or CLEAR, the decoder's class when both report, an error in the cycle of
+  // CLEAR kept
+  int model_count = 0;
+  int model_cause = 0;
+
+  function automatic void model_cycle(input logic [1:0] errors, input logic [2:0] class_value, input bit clearing);
+    int cause;
+    cause = errors[1] ? 7 : (errors[0] ? int'(class_value) : 0);
+    if (clearing) begin
+      model_count = int'(errors[0]) + int'(errors[1]);
+      model_cause = cause;
+    end else begin
+      if (model_count == 0) model_cause = cause;
+      model_count += int'(errors[0]) + int'(errors[1]);
+    end
+  endfunction
+
+  initial begin
+    logic [1:0] errors;
+    logic [2:0] class_value;
+    bit clearing;
+
+    // errors while in reset leave nothing
+    repeat (3) begin
+      @(posedge clk);
+      #1;
+      report(2'b11, 3'd5);
+      clear();
+    end
+    @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+    error = 2'b00;
+    access_valid = 1'b0;
+    expect_registers(0, 0, "errors during reset");
+
+    // first cycle after reset
+    report(2'b01, 3'd4);
+    step();
+    expect_registers(1, 4, "ingest error in the first cycle after reset");
+    step();
+    expect_registers(1, 4, "one cycle later");
+
+    // ingest classes alone, and the first kept
+    for (int value = 1; value <= 6; value++) begin
+      fresh($sformatf("before ingest class %0d", value));
+      report(2'b01, 3'(value));
+      step();
+      expect_registers(1, value, $sformatf("ingest class %0d", value));
+      report(2'b01, 3'(7 - value));
+      step();
+      report(2'b10, 3'(value));
+      step();
+      expect_registers(3, value, $sformatf("ingest class %0d, then two more errors", value));
+    end
+
+    // decoder alone
+    fresh("before the decoder error");
+    report(2'b10, 3'd2);
+    step();
+    expect_registers(1, 7, "decoder error");
+
+    // ingest class input without an error
+    fresh("before a class without an error");
+    report(2'b00, 3'd3);
+    step();
+    expect_registers(0, 0, "ingest class without an error");
+
+    // both sources in one cycle, for every ingest class
+    for (int value = 1; value <= 6; value++) begin
+      fresh($sformatf("before both sources with class %0d", value));
+      report(2'b11, 3'(value));
+      step();
+      expect_registers(2, 7, $sformatf("both sources in the same cycle, ingest class %0d", value));
+    end
+
+    // one after the other
+    fresh("before ingest then decoder");
+    report(2'b01, 3'd4);
+    step();
+    report(2'b10, 3'd4);
+    step();
+    expect_registers(2, 4, "ingest error, decoder error in the next cycle");
+    fresh("before decoder then ingest");
+    report(2'b10, 3'd2);
+    step();
+    report(2'b01, 3'd2);
+    step();
+    expect_registers(2, 7, "decoder error, ingest error in the next cycle");
+
+    // CLEAR in the cycle of an error, and one cycle away from it
+    fresh("before CLEAR with an ingest error");
+    report(2'b01, 3'd6);
+    step();
+    report(2'b01, 3'd5);
+    clear();
+    step();
+    expect_registers(1, 5, "CLEAR in the same cycle as an ingest error");
+    report(2'b10, 3'd5);
+    clear();
+    step();
+    expect_registers(1, 7, "CLEAR in the same cycle as a decoder error");
+    report(2'b11, 3'd1);
+    clear();
+    step();
+    expect_registers(2, 7, "CLEAR in the same cycle as both sources");
+    report(2'b01, 3'd3);
+    step();
+    clear();
+    step();
+    expect_registers(0, 0, "CLEAR in the cycle after an error");
+    clear();
+    step();
+    report(2'b01, 3'd3);
+    step();
+    expect_registers(1, 3, "error in the cycle after CLEAR");
+
+    // reset with a class held, and asserted in the cycle of an error
+    rst_n = 1'b0;
+    #1;
+    expect_registers(0, 0, "reset with a class held");
+    step();
+    rst_n = 1'b1;
+    report(2'b01, 3'd2);
+    #3 rst_n = 1'b0;
+    step();
+    rst_n = 1'b1;
+    expect_registers(0, 0, "reset asserted in the cycle of an error");
+    report(2'b10, 3'd2);
+    step();
+    expect_registers(1, 7, "first error after that reset");
+
+    // register map beside the new word
+    fresh("before the register map");
+    report(2'b01, 3'd6);
+    step();
+    access_valid = 1'b1;
+    access_write = 1'b1;
+    access_addr = ADDR_ERROR_CAUSE;
+    access_wdata = 32'hFFFF_FFFF;
+    step();
+    expect_registers(1, 6, "write to ERROR_CAUSE");
+    access_valid = 1'b1;
+    access_addr = ADDR_ERROR_CAUSE + 16'h4;
+    #0.1;
+    check(access_rdata, 32'h0, "0x001C");
+    access_valid = 1'b0;
+
+    // random errors, classes and CLEAR against the reference, read after every cycle
+    clear();
+    step();
+    model_cycle(2'b00, 3'd0, 1'b1);
+    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
+      errors = 2'($urandom_range(0, 3)) & ($urandom_range(0, 3) == 0 ? 2'b11 : 2'b00);
+      class_value = 3'($urandom_range(1, 6));
+      clearing = $urandom_range(0, 15) == 0;
+      report(errors, class_value);
+      if (clearing) clear();
+      model_cycle(errors, class_value, clearing);
+      step();
+      expect_registers(model_count, model_cause, $sformatf("random cycle %0d", cycle));
+    end
+
+    if (failures != 0) begin
+      $display("UNIT FAIL: %0d of %0d checks", failures, checks);
+      $error("reg_file_cause_tb: %0d failures", failures);
+    end else begin
+      $display("UNIT PASS: %0d checks", checks);
+    end
+    $finish;
+  end
+
+endmodule
