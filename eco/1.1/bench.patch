diff --git a/tb/tringa_tb.sv b/tb/tringa_tb.sv
index 554592b..b7fdbdd 100644
--- a/tb/tringa_tb.sv
+++ b/tb/tringa_tb.sv
@@ -14,6 +14,7 @@ module tringa_tb;
 
   real   clk_period;
   real   rin_period;
+  real   lclk_period;
   string test;
 
   logic        clk;
@@ -45,6 +46,7 @@ module tringa_tb;
   initial begin
     clk_period = 10.0;
     rin_period = 10.0;
+    lclk_period = 20.0;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if ($value$plusargs("period_ns=%f", clk_period)) ;
     if (test == "bypass") rin_period = 9.98;
@@ -65,7 +67,7 @@ module tringa_tb;
 
   initial begin
     #1.7;
-    forever #10.0 lclk = ~lclk;
+    forever #(lclk_period / 2.0) lclk = ~lclk;
   end
 
   // The upstream clock can be held to model a lost ring input
@@ -191,6 +193,18 @@ module tringa_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Bus timing at the pins
+  // ==========================================================================
+
+  realtime lclk_rise_time;
+  realtime address_time;
+  realtime ready_fall_time;
+
+  always @(posedge lclk) lclk_rise_time = $realtime;
+  always @(negedge lb_ads_n) address_time = $realtime;
+  always @(negedge lb_ready_n) ready_fall_time = $realtime;
+
   // ==========================================================================
   // Ports held by a reset
   // ==========================================================================
@@ -1299,6 +1313,125 @@ module tringa_tb;
     data_before_resync();
     stale_resync_before_notice();
     check_far_memory("reset_core, peers out of step", 16'h0200);
+    redelivery_after_core_reset();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Response delivered again after a core reset
+  // --------------------------------------------------------------------------
+
+  // One line read through each tracker is answered, and the far node loses
+  // every acknowledgement of the answers, so it still holds all four at the
+  // core reset. It renumbers and resends them after its answer to the new
+  // notice, which is held until a read after the reset has taken a tracker.
+  task automatic redelivery_after_core_reset();
+    localparam int TRACKERS = 4;
+    logic [31:0] old_line[TRACKERS];
+    ring_packet  old_response[TRACKERS];
+    logic [31:0] line;
+    logic [31:0] first;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] stale;
+    longint      released;
+    int          far_retry;
+    int          requests;
+    int          tag;
+    int          match;
+    int          pending;
+    int          waited;
+
+    u_ring.passing_mode = 0;
+    wait_until_quiet(8000, "before the reads ahead of the core reset");
+    map(21, FAR_NODE, 16'h0B00, ENTRY_WRITABLE);
+    far_retry = u_ring.retry_time;
+    u_ring.retry_time = 100000;
+    u_ring.discard_acks[2 * FAR_NODE + 1] = 1;
+    for (int index = 0; index < TRACKERS; index++) begin
+      old_line[index] = window_address(21) + 64 * (10 + index);
+      read_check(old_line[index], 1, "read ahead of the core reset");
+    end
+    cycles(400);
+    check(u_ring.held_count(FAR_NODE, 1) == TRACKERS,
+          $sformatf("far node holds %0d unacknowledged responses at the core reset, expected %0d",
+                    u_ring.held_count(FAR_NODE, 1), TRACKERS));
+    for (int index = 0; index < TRACKERS; index++) begin
+      old_response[index] = null;
+      if (index < u_ring.held[2 * FAR_NODE + 1].size()) old_response[index] = u_ring.held[2 * FAR_NODE + 1][index];
+    end
+
+    // Core reset, then a read that waits for the far node's answer
+    core_reset_cycle();
+    u_reference.core_reset();
+    u_ring.discard_acks[2 * FAR_NODE + 1] = 0;
+    wait_core_ready("redelivery after a core reset");
+    map_streams();
+    map(21, FAR_NODE, 16'h0B00, ENTRY_WRITABLE);
+    u_ring.hold_resync[FAR_NODE] = 1;
+    u_ring.awaiting_notice[FAR_NODE] = 1;
+    u_ring.awaiting_notice[OTHER_NODE] = 1;
+    enable_only();
+    waited = 0;
+    while ((u_ring.held_resync[FAR_NODE] < 0 || u_ring.awaiting_notice[OTHER_NODE]) && waited < 20000) begin
+      cycles(10);
+      waited += 10;
+    end
+    check(u_ring.held_resync[FAR_NODE] >= 0, "redelivery: no reset notice to the far node");
+    line = window_address(21) + 64 * 20;
+    requests = u_ring.read_requests.size();
+    u_host.read_word(line, first);
+
+    // Resync, the four old responses again, then the new request's own
+    released = u_ring.now();
+    u_ring.release_resync(FAR_NODE);
+    value = first;
+    pending = 0;
+    while (value == 32'hFFFF_FFFF && pending < 40) begin
+      @(negedge lclk);
+      u_host.read_word(line, value);
+      pending++;
+    end
+    expected = u_reference.host_read(line);
+
+    tag = -1;
+    if (u_ring.read_requests.size() > requests) tag = u_ring.read_requests[requests].tag;
+    match = -1;
+    foreach (old_response[index]) begin
+      if (old_response[index] != null && tag >= 0 && old_response[index].response_tag() % 4 == tag % 4) match = index;
+    end
+    check(match >= 0, $sformatf("redelivery: no response held for the tracker of tag %0d", tag));
+    if (match >= 0) begin
+      stale = u_reference.host_read(old_line[match]);
+      $display("reset_core: request tag %0d after the core reset, tag %0d from before it delivered again, answered %h then %h after %0d pending",
+               tag, old_response[match].response_tag(), first, value, pending);
+      check(first !== stale && value !== stale,
+            $sformatf("read %h after a core reset returned %h, the data of line %h read before it (tag %0d)", line,
+                      first === stale ? first : value, old_line[match], old_response[match].response_tag()));
+    end
+    check(value === expected, $sformatf("read %h after a core reset returned %h after %0d pending answers, expected %h",
+                                        line, value, pending, expected));
+
+    // Every tracker serves again
+    u_ring.retry_time = far_retry;
+    wait_until_quiet(8000, "after the redelivery");
+    check(u_ring.held_count(FAR_NODE, 1) == 0, "responses delivered again were not acknowledged");
+    foreach (old_response[index]) begin
+      check(old_response[index] != null && old_response[index].sent_time >= released,
+            $sformatf("response %0d held at the core reset was not sent again after the resync", index));
+    end
+    if (match >= 0 && tag >= 0) begin
+      check(old_response[match].sent_time < u_ring.read_requests[requests].answer.first_sent_time,
+            $sformatf("redelivery: old response of tag %0d sent at %0d, not ahead of the new answer at %0d",
+                      old_response[match].response_tag(), old_response[match].sent_time,
+                      u_ring.read_requests[requests].answer.first_sent_time));
+    end
+    for (int index = 0; index < 2 * TRACKERS; index++) begin
+      read_check(window_address(21) + 64 * (30 + index), 1, "read after the redelivery");
+    end
+    read_check(old_line[0], 1, "line read before the core reset");
+    read_check(window_address(2) + 64 * 60, 16, "stream read after the redelivery");
+    wait_until_quiet(8000, "after the reads behind the redelivery");
+    check_far_memory("reset_core, redelivery", 16'h0200);
   endtask
 
   task automatic run_reset_rin();
@@ -1311,9 +1444,11 @@ module tringa_tb;
     longint      asserted;
     longint      released;
     longint      own_arrival;
-    longint      resumed;
-    longint      started;
     longint      first_clear;
+    realtime     answer_latency;
+    realtime     restarted;
+    realtime     bound;
+    realtime     answer_edge;
     int          held_reads;
     int          clears;
 
@@ -1497,47 +1632,64 @@ module tringa_tb;
                     deliveries(FAR_NODE, {16'h0280, 16'h0040})));
     check_far_memory("ring input idle clock loss");
 
-    // Ring input reset pulsed with its clock stopped
+    // Ring input reset pulsed with its clock stopped, restarted at four
+    // points of the lclk period
     wait_until_quiet(12000, "ring input idle before a reset with the clock stopped");
     read_register(LINK_DOWN_COUNT, downs);
-    write_register(STATUS, 32'h7FF);
-    @(posedge rin_clk iff u_ring.quiet && !rin_flag);
-    @(negedge rin_clk);
-    rin_clock_held = 1;
-    write_register(RESET_CTRL, 32'h2);
-    write_register(RESET_CTRL, 32'h0);
-
-    // The data phase ends at the next rising lclk edge at the latest
-    released = $time + 10;
-    expect_register(RESET_CTRL, 0, 32'hFFFF_FFFF, "RESET_CTRL after the reset pulse with rin_clk stopped");
-    held_reads = 0;
-    clears = 0;
-    first_clear = -1;
-    while ($time < released + 2000) begin
-      read_register(HSTATUS, value);
-      held_reads++;
-      if (!value[HSTATUS_RIN_IN_RESET]) begin
-        clears++;
-        if (first_clear < 0) first_clear = $time - released;
+    read_register(HSTATUS, value);
+    answer_latency = ready_fall_time - address_time;
+    for (int phase = 0; phase < 4; phase++) begin
+      write_register(STATUS, 32'h7FF);
+      @(posedge rin_clk iff u_ring.quiet && !rin_flag);
+      @(negedge rin_clk);
+      rin_clock_held = 1;
+      write_register(RESET_CTRL, 32'h2);
+      write_register(RESET_CTRL, 32'h0);
+
+      // The data phase ends at the next rising lclk edge at the latest
+      released = $time + longint'(lclk_period / 2.0);
+      expect_register(RESET_CTRL, 0, 32'hFFFF_FFFF, "RESET_CTRL after the reset pulse with rin_clk stopped");
+      held_reads = 0;
+      clears = 0;
+      first_clear = -1;
+      while ($time < released + 2000) begin
+        read_register(HSTATUS, value);
+        held_reads++;
+        if (!value[HSTATUS_RIN_IN_RESET]) begin
+          clears++;
+          if (first_clear < 0) first_clear = $time - released;
+        end
       end
+      check(clears == 0,
+            $sformatf("RIN_IN_RESET read 0 in %0d of %0d reads with rin_clk stopped, first %0d ns after the request ended",
+                      clears, held_reads, first_clear));
+      read_register(STATUS, value);
+      check(value[STATUS_LINK_DOWN] == 1, $sformatf("STATUS %h without LINK_DOWN while rin_clk is stopped", value));
+
+      // The clock stops low, so its first edge after the restart rises. The
+      // read is placed so that the chip answers it at the first lclk edge at
+      // or after the bound of three periods of each clock.
+      @(posedge lclk);
+      #(1.0 + phase * rin_period / 2.0);
+      rin_clock_held = 0;
+      @(posedge rin_clk);
+      restarted = $realtime;
+      bound = restarted + 3.0 * rin_period + 3.0 * lclk_period;
+      answer_edge = lclk_rise_time + lclk_period * $ceil((bound - lclk_rise_time) / lclk_period - 1.0e-6);
+      check(answer_edge - answer_latency - lclk_period / 2.0 > $realtime,
+            $sformatf("an HSTATUS read takes %0.1f ns to its answer, too long to be answered at %0.1f ns",
+                      answer_latency, answer_edge));
+      wait ($realtime >= answer_edge - answer_latency - lclk_period / 2.0 + 0.5);
+      read_register(HSTATUS, value);
+      $display("reset_rin: phase %0d, %0d HSTATUS reads with rin_clk stopped, restart at %0.1f ns, bound %0.1f ns, read answered at %0.1f ns",
+               phase, held_reads, restarted, bound, ready_fall_time);
+      check(ready_fall_time > answer_edge - 0.01 && ready_fall_time < answer_edge + 0.01,
+            $sformatf("HSTATUS read answered at %0.1f ns, not at the first lclk edge %0.1f ns after the bound",
+                      ready_fall_time, answer_edge));
+      check(value[HSTATUS_RIN_IN_RESET] == 0,
+            $sformatf("HSTATUS %h with RIN_IN_RESET in a read answered %0.1f ns after rin_clk restarted, bound %0.1f ns",
+                      value, ready_fall_time - restarted, bound - restarted));
     end
-    check(clears == 0,
-          $sformatf("RIN_IN_RESET read 0 in %0d of %0d reads with rin_clk stopped, first %0d ns after the request ended",
-                    clears, held_reads, first_clear));
-    read_register(STATUS, value);
-    check(value[STATUS_LINK_DOWN] == 1, $sformatf("STATUS %h without LINK_DOWN while rin_clk is stopped", value));
-
-    // The clock stops low, so its first edge after the restart rises
-    resumed = $time;
-    rin_clock_held = 0;
-    wait ($realtime >= resumed + 3.0 * rin_period + 3.0 * 20.0);
-    started = $time;
-    $display("reset_rin: %0d HSTATUS reads with rin_clk stopped, next read %0d ns after the restart", held_reads,
-             started - resumed);
-    read_register(HSTATUS, value);
-    check(value[HSTATUS_RIN_IN_RESET] == 0,
-          $sformatf("HSTATUS %h with RIN_IN_RESET in a read started %0d ns after rin_clk restarted", value,
-                    started - resumed));
 
     // Ring input back in service
     foreach (data[word]) data[word] = pattern(14, 5, word);
@@ -2034,6 +2186,7 @@ module tringa_tb;
     check(!lb_int_n, "lb_int_n not asserted for a lost request");
 
     retry_limit_cases();
+    late_response_after_loss();
     far_node_restart();
 
     stream_traffic(8, 8, 14, 50, 30);
@@ -3114,6 +3267,111 @@ module tringa_tb;
     read_check(line, 16, "line whose response met the restart", 60);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Late response to a read request reported lost
+  // --------------------------------------------------------------------------
+
+  // Word of a line read through a window without prefetch, read again while
+  // it is answered pending
+  task automatic read_line_word(input logic [31:0] address, output logic [31:0] first, output logic [31:0] value,
+                                output int pending);
+    u_host.read_word(address, first);
+    value = first;
+    pending = 0;
+    while (value == 32'hFFFF_FFFF && pending < 40) begin
+      @(negedge lclk);
+      u_host.read_word(address, value);
+      pending++;
+    end
+  endtask
+
+  // The far node takes a read request but holds its response, and never
+  // acknowledges the request, so the node reports it lost at the retry limit.
+  // The response is then released by the next request from the same
+  // tracker, for another line, and arrives ahead of that request's own.
+  task automatic late_response_after_loss();
+    logic [31:0] lost_line;
+    logic [31:0] line;
+    logic [31:0] first;
+    logic [31:0] value;
+    logic [31:0] stale;
+    logic [31:0] expected;
+    int          requests;
+    int          mark;
+    int          tracker;
+    int          pending;
+    int          reads;
+    bit          reached;
+    ring_packet  late;
+    ring_packet  answer;
+
+    write_register(STATUS, 32'h3FF);
+    write_register(LOST_COUNT, 0);
+    wait_until_quiet(8000, "before the lost read request");
+
+    lost_line = window_address(19) + 64 * 80;
+    requests = u_ring.read_requests.size();
+    u_ring.delay_enable = 1;
+    u_ring.delay_address = {16'h0A00, 16'(64 * 80)};
+    u_ring.delay_time = 100000;
+    mark = u_ring.notices;
+    u_ring.withhold_acks[2 * FAR_NODE] = 1;
+    u_host.read_word(lost_line, value);
+    check(value == 32'hFFFF_FFFF, $sformatf("lost read request: first read returned %h", value));
+    wait_notice(mark, "lost read request");
+    u_ring.withhold_acks[2 * FAR_NODE] = 0;
+    expect_lost(1, "lost read request");
+    tracker = -1;
+    if (u_ring.read_requests.size() > requests) tracker = u_ring.read_requests[requests].tag;
+    check(tracker >= 0 && u_ring.delayed_packet != null, "lost read request: no request taken with its response held");
+    late = u_ring.delayed_packet;
+    cycles(400);
+
+    // Reads of other lines until one comes from the same tracker
+    stale = u_reference.host_read(lost_line);
+    reached = 0;
+    reads = 0;
+    if (tracker >= 0) begin
+      u_ring.release_page = 16'h0A00;
+      u_ring.release_tracker = tracker & 3;
+    end
+    while (!reached && reads < 8 && tracker >= 0) begin
+      line = window_address(19) + 64 * (81 + reads);
+      read_line_word(line, first, value, pending);
+      expected = u_reference.host_read(line);
+      reached = u_ring.release_tracker < 0;
+      reads++;
+      if (reached) begin
+        answer = u_ring.read_requests[u_ring.read_requests.size() - 1].answer;
+        $display("errors: tag %0d reported lost, late response released by tag %0d, read %0d, answered %h then %h after %0d pending",
+                 tracker, u_ring.release_request_tag, reads, first, value, pending);
+        check(first !== stale && value !== stale,
+              $sformatf("read %h after a lost request of its tracker returned %h, the data of line %h (tag %0d) reported lost",
+                        line, first === stale ? first : value, lost_line, tracker));
+      end
+      check(value === expected, $sformatf("read %h returned %h after %0d pending answers, expected %h", line, value,
+                                          pending, expected));
+    end
+    check(reached, $sformatf("lost read request: no request from tracker %0d in %0d reads", tracker & 3, reads));
+    u_ring.release_tracker = -1;
+    if (!reached) u_ring.release_delayed(u_ring.now());
+
+    // Every tracker still serves, the one of the lost request included
+    wait_until_quiet(8000, "after the late response");
+    if (reached && late != null && answer != null) begin
+      check(late.first_sent_time < answer.first_sent_time,
+            $sformatf("late response sent at %0d, not ahead of the new request's answer at %0d", late.first_sent_time,
+                      answer.first_sent_time));
+    end
+    expect_register(LOST_COUNT, 0, 32'hFFFF_FFFF, "LOST_COUNT after the late response");
+    for (int index = 0; index < 8; index++) begin
+      read_check(window_address(19) + 64 * (90 + index), 1, "read after the late response");
+    end
+    read_check(lost_line, 1, "line whose request was reported lost");
+    read_check(window_address(4) + 64 * 48, 16, "stream read after the late response");
+    wait_until_quiet(8000, "after the reads behind the late response");
+  endtask
+
   // --------------------------------------------------------------------------
   // Test 8: host write against an arriving response
   // --------------------------------------------------------------------------
diff --git a/tb/tringa_tb_ring.sv b/tb/tringa_tb_ring.sv
index 8d76229..eadf5c7 100644
--- a/tb/tringa_tb_ring.sv
+++ b/tb/tringa_tb_ring.sv
@@ -48,6 +48,7 @@ module tringa_tb_ring (
     int          count;
     int          tag;
     longint      arrival;
+    ring_packet  answer;          // response of its first line
   endclass
 
   // ==========================================================================
@@ -80,6 +81,8 @@ module tringa_tb_ring (
   bit     delay_enable;
   logic [31:0] delay_address;
   int     delay_time;
+  int     release_tracker;        // release the delayed response at a request from this tracker, -1 never
+  logic [15:0] release_page;      // remote page of that request
   bit     measure_latency;
   bit     dut_takes;              // node under test is enabled and takes its packets
   bit     passing_loss_allowed;   // passing packets may be lost (resets, BIST)
@@ -87,6 +90,7 @@ module tringa_tb_ring (
   bit     awaiting_notice[64];    // node under test must send nothing but a notice
   bit     trace;
   bit     withhold_acks[128];     // accept, but acknowledge nothing, not even duplicates
+  bit     discard_acks[128];      // acknowledgements from the node under test are lost
   bit     corrupt_acks[64];       // every acknowledgement echo to the node fails its CRC
   bit     hold_resync[64];        // keep the answer to a reset notice until released
   int     held_resync[64];        // round number of the held answer, -1 none
@@ -197,6 +201,7 @@ module tringa_tb_ring (
   int     link_target[$];
   int     link_symbols[$];
   ring_packet delayed_packet;
+  int     release_request_tag;    // tag of the request that released the delayed response
 
   // GO bit seen in the idles from the node under test
   int     go_low_idles;
@@ -234,6 +239,9 @@ module tringa_tb_ring (
     delay_enable = 0;
     delay_address = 0;
     delay_time = 0;
+    release_tracker = -1;
+    release_page = 0;
+    release_request_tag = -1;
     measure_latency = 0;
     corrupt_next_response = 0;
     corrupted_number = -1;
@@ -289,6 +297,7 @@ module tringa_tb_ring (
       resend_point[index] = 0;
       not_before[index] = 0;
       withhold_acks[index] = 0;
+      discard_acks[index] = 0;
     end
     for (int index = 0; index < 16; index++) begin
       received[index] = 0;
@@ -606,11 +615,20 @@ module tringa_tb_ring (
         request.tag = packet.request_tag();
         request.arrival = $time;
         read_requests.push_back(request);
+
+        // The tracker's late response goes ahead of this request's own
+        if (release_tracker >= 0 && delayed_packet != null && request.tag[1:0] == release_tracker[1:0] &&
+            request.address[31:16] == release_page) begin
+          release_request_tag = request.tag;
+          release_tracker = -1;
+          release_delayed(now());
+        end
         for (int line = 0; line <= request.count; line++) begin
           for (int word = 0; word < 16; word++) begin
             line_data[word] = memory_read(node, request.address + 64 * line + 4 * word);
           end
           response = read_response(LOCAL_NODE, node, request.tag, line, line_data);
+          if (line == 0) request.answer = response;
           if (park_responses) begin
             queue_new(response, node, PARKED);
             parked.push_back(response);
@@ -691,7 +709,7 @@ module tringa_tb_ring (
       fail($sformatf("packet to node %0d before its reset handshake: %s", node, packet.describe()));
       return;
     end
-    if (packet.ack_valid()) begin
+    if (packet.ack_valid() && !discard_acks[pair(node, packet.ack_class())]) begin
       acknowledge(node, packet.ack_class(), packet.ack_number());
       last_acked[pair(node, packet.ack_class())] = packet.ack_number();
       resent_since_ack[pair(node, packet.ack_class())] = 0;
@@ -720,6 +738,8 @@ module tringa_tb_ring (
         if (command == ECHO_ACK1 && ignore_next_dut_ack) begin
           ignore_next_dut_ack = 0;
           lost_injected++;
+        end else if (discard_acks[pair(node, command - ECHO_ACK0)]) begin
+          lost_injected++;
         end else begin
           acknowledge(node, command - ECHO_ACK0, packet.sequence_number());
         end
