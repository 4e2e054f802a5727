diff --git a/rtl/tringa_core.sv b/rtl/tringa_core.sv
index dd2abd9..85ccb66 100644
--- a/rtl/tringa_core.sv
+++ b/rtl/tringa_core.sv
@@ -440,6 +440,7 @@ module tringa_core
   ) u_read_engine (
     .clk                           (clk),
     .rst_n                         (core_rst_n),
+    .chip_rst_n                    (rst_n),
     .test_mode                     (test_mode),
     .scan_enable                   (scan_en),
     .read_wait                     (read_wait[11:0]),
@@ -604,7 +605,9 @@ module tringa_core
   logic        tx_quiet;
   logic        rx_quiet;
 
-  tringa_tx u_tx (
+  tringa_tx #(
+    .TAG_GENERATION (STREAMS <= 4)
+  ) u_tx (
     .clk                       (clk),
     .rst_n                     (core_rst_n),
     .test_mode                 (test_mode),
diff --git a/rtl/tringa_read_engine.sv b/rtl/tringa_read_engine.sv
index cd6250a..a2ec82d 100644
--- a/rtl/tringa_read_engine.sv
+++ b/rtl/tringa_read_engine.sv
@@ -9,6 +9,7 @@ module tringa_read_engine
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        chip_rst_n,
   input  logic        test_mode,
   input  logic        scan_enable,
 
@@ -91,6 +92,7 @@ module tringa_read_engine
   localparam int GROUP_BITS   = 26 - SLOT_BITS;
   localparam int PAGE_GROUPS  = 10 - SLOT_BITS;
   localparam int PAIRS        = STREAMS * (STREAMS - 1) / 2;
+  localparam bit GENERATION   = STREAMS <= 4;
 
   typedef enum logic [1:0] {
     SLOT_EMPTY,
@@ -196,6 +198,12 @@ module tringa_read_engine
   logic [LINES-1:0]     slot_is_notified;
   logic [STREAMS-1:0]   tracker_outstanding;
 
+  logic [STREAMS-1:0]   tracker_generation;
+  logic [3:0]           request_tag;
+  logic [3:0]           response_tag_in;
+  logic [3:0]           response_end_tag_in;
+  logic [3:0]           lost_tag_in;
+
   always_comb begin
     for (int line = 0; line < LINES; line++) begin
       slot_is_empty[line]     = slot_state[line] == SLOT_EMPTY;
@@ -425,7 +433,7 @@ module tringa_read_engine
         wait_timer <= wait_timer - 12'd1;
       end
 
-      if (request_lost_valid && waited_valid && request_lost_tag == waited_tracker) begin
+      if (request_lost_valid && waited_valid && lost_tag_in == waited_tracker) begin
         waited_lost <= 1'b1;
       end
 
@@ -807,7 +815,54 @@ module tringa_read_engine
   assign read_request_node         = commit_node;
   assign read_request_line_address = commit_first_line;
   assign read_request_count        = commit_count;
-  assign read_request_tag          = request_tracker;
+  assign read_request_tag          = request_tag;
+
+  // ==========================================================================
+  // Request generations
+  // ==========================================================================
+
+  // Each tracker's generation flips with every request that it commits and
+  // rides in tag bit 2, which is free with four trackers. A late response to
+  // the request before carries the other generation, and its end is taken as
+  // a tag beyond the trackers, so its line never becomes ready. Its words may
+  // still land in a filling slot, but every word of the awaited line is
+  // written again before that line's own end. Only the chip reset clears the
+  // generations, because after a core reset the peers deliver again the
+  // responses that they still hold.
+  if (GENERATION) begin : g_generation
+    logic generation_rst_n;
+    logic request_generation;
+    logic end_stale;
+
+    tringa_reset_sync u_generation_reset (
+      .clk       (clk),
+      .rst_n_in  (chip_rst_n),
+      .test_mode (test_mode),
+      .rst_n_out (generation_rst_n)
+    );
+
+    always_ff @(posedge clk or negedge generation_rst_n) begin
+      if (!generation_rst_n) begin
+        tracker_generation <= '0;
+      end else if (commit_now) begin
+        tracker_generation[request_tracker[1:0]] <= ~tracker_generation[request_tracker[1:0]];
+      end
+    end
+
+    assign request_generation  = tracker_generation[request_tracker[1:0]];
+    assign end_stale           = response_end_tag[2] ^ tracker_generation[response_end_tag[1:0]];
+
+    assign request_tag         = {1'b0, request_generation, request_tracker[1:0]};
+    assign response_tag_in     = {response_tag[3], 1'b0, response_tag[1:0]};
+    assign response_end_tag_in = {response_end_tag[3], end_stale, response_end_tag[1:0]};
+    assign lost_tag_in         = {request_lost_tag[3], 1'b0, request_lost_tag[1:0]};
+  end else begin : g_no_generation
+    assign tracker_generation  = '0;
+    assign request_tag         = request_tracker;
+    assign response_tag_in     = response_tag;
+    assign response_end_tag_in = response_end_tag;
+    assign lost_tag_in         = request_lost_tag;
+  end
 
   // ==========================================================================
   // Tracker fields and recency
@@ -934,7 +989,7 @@ module tringa_read_engine
     end else begin
       response_stage_valid <= response_valid & ~quiesce_request;
       if (response_valid) begin
-        response_stage_tag  <= response_tag;
+        response_stage_tag  <= response_tag_in;
         response_stage_line <= response_line;
         response_stage_word <= response_word;
         response_stage_data <= response_data;
@@ -970,7 +1025,7 @@ module tringa_read_engine
     end else begin
       end_stage_valid <= response_end_valid & response_end_crc_good & ~quiesce_request;
       if (response_end_valid) begin
-        end_stage_tag  <= response_end_tag;
+        end_stage_tag  <= response_end_tag_in;
         end_stage_line <= response_end_line;
       end
 
@@ -979,8 +1034,8 @@ module tringa_read_engine
                        & (int'(end_stage_line) < SLOTS);
       end_apply_index <= line_index_of(end_stage_tag, end_stage_line[SLOT_BITS-1:0]);
 
-      lost_apply_valid <= request_lost_valid & (int'(request_lost_tag) < STREAMS);
-      lost_apply_tag   <= request_lost_tag;
+      lost_apply_valid <= request_lost_valid & (int'(lost_tag_in) < STREAMS);
+      lost_apply_tag   <= lost_tag_in;
     end
   end
 
diff --git a/rtl/tringa_tx.sv b/rtl/tringa_tx.sv
index e3bc396..34a5826 100644
--- a/rtl/tringa_tx.sv
+++ b/rtl/tringa_tx.sv
@@ -2,7 +2,9 @@
 // tringa_tx.sv  Ring transmitter, retry stores and output merge
 // ============================================================================
 
-module tringa_tx (
+module tringa_tx #(
+  parameter bit TAG_GENERATION = 1'b0
+) (
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   test_mode,
@@ -571,6 +573,12 @@ module tringa_tx (
                                                   CMD_READ_REQUEST;
   assign commit0_tag         = intake_tag_q;
 
+  // A loss report needs the tracker only, so a request's generation bit goes
+  // out in the header but is not kept with the command.
+  logic [3:0] tag_keep;
+
+  assign tag_keep = TAG_GENERATION ? 4'b1011 : 4'b1111;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       intake_state_q       <= INTAKE_IDLE;
@@ -609,7 +617,7 @@ module tringa_tx (
             prefer_handoff_q <= !intake_handoff_q;
           end
           if (intake_allocate) begin
-            intake_tag_q   <= intake_handoff_q ? 4'd0 : read_request_tag;
+            intake_tag_q   <= intake_handoff_q ? 4'd0 : read_request_tag & tag_keep;
             intake_full_q  <= intake_handoff_q && handoff_full;
             intake_state_q <= INTAKE_HEADER;
           end else if (check0_done) begin
