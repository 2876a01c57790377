Ring node: the request and the reply's error flag read the core-reset synchronizer's output

--- a/rtl/coucal_ring.sv
+++ b/rtl/coucal_ring.sv
@@ -58,9 +58,12 @@
     .rst_n_out (core_ready_sync)
   );
 
-  // Sample the core reset's assertion once more before the node uses it
-  // The synchronizer's output falls at any time, and the state, the request and the frame's reply bits each
-  // take it as data, so without this register they could see one assertion at different edges.
+  // Sample the core reset's assertion once more for the state and the frame
+  // The synchronizer's output falls at any time, so the state and the frame, which both take it as data, read
+  // this register to see one assertion at the same edge. Two single flip-flops also read the synchronizer's
+  // output directly, each in an edge where neither the state nor the rest of the frame depends on it: the
+  // request, which rises only while it is high, and the reply's error flag as the access ends. So the node
+  // never starts or completes an access on a view of the core reset that is one edge old.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       core_ready <= 1'b0;
@@ -133,7 +136,7 @@
       frame[FRAME_BITS-1:16] <= '0;
     end else if ((state == NODE_ACCESS) && request_q && acknowledge_sync) begin
       frame[RING_REPLY_BIT] <= 1'b1;
-      frame[RING_ERROR_BIT] <= access_error;
+      frame[RING_ERROR_BIT] <= access_error || !core_ready_sync;
       frame[FRAME_BITS-1:16] <= access_read_data;
     end
   end
@@ -141,7 +144,9 @@
   // Step the access
   // A core reset seen during the access ends it at once with the error flag, and the core side ignores a
   // request that was raised across its reset. A new request rises only once the previous acknowledge has
-  // fallen, which also covers a ring reset that dropped the request in the middle of a handshake.
+  // fallen, which also covers a ring reset that dropped the request in the middle of a handshake, and only
+  // while the core is out of reset at this very edge, because a core reset that has already ended by the next
+  // edge would otherwise let the core perform an access that the node then ends with the error flag.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       state <= NODE_IDLE;
@@ -163,7 +168,7 @@
           if (!core_ready || (request_q && acknowledge_sync)) begin
             state <= NODE_REPLY_WAIT;
             request_q <= 1'b0;
-          end else if (!acknowledge_sync) begin
+          end else if (!acknowledge_sync && core_ready_sync) begin
             request_q <= 1'b1;
           end
         end
--- a/tb/coucal_ha_tb.sv
+++ b/tb/coucal_ha_tb.sv
@@ -3362,6 +3362,199 @@
     finish_checks();
   endtask
 
+  // Way mask written by the interrupted accesses
+  localparam int INTERRUPT_MASK = 'hAD;
+
+  // Write the way mask on the ring while rst_n alone is pulsed at a given time after the access-phase edge
+  // Every time is taken at the ports. The node enters its access phase at the fifth ring edge after the header edge,
+  // and with no other frame on the ring the access ends one ring edge before the reply's header leaves.
+  task automatic interrupt_write(real offset, int width, output string outcome, inout int flagged,
+                                 inout int performed, inout int in_access_count);
+    int reply_value;
+    bit err;
+    int status;
+    int mask_after;
+    int expected_mask;
+    bit in_access;
+    realtime header_time;
+    realtime access_edge;
+    realtime reset_time;
+    realtime reply_time;
+    realtime end_time;
+    real clock_phase;
+    real from_negedge;
+    string where;
+    response_t late[$];
+
+    wait_idle();
+    header_time = -1.0;
+    access_edge = 0.0;
+    reset_time = -1.0;
+    reply_time = -1.0;
+
+    // Start the write and time its header, the reset and the reply
+    fork
+      ring_access(1, REG_WAY_MASK, INTERRUPT_MASK, reply_value, err);
+      begin
+        for (int k = 0; k < 40 && header_time < 0.0; k++) begin
+          @(posedge ring_clk);
+          if (cfg_in_frame === 1'b1 && cfg_in_data[4:0] == 5'(slice))
+            header_time = $realtime;
+        end
+        if (header_time >= 0.0) begin
+          access_edge = header_time + 5.0 * RING_PERIOD_NS;
+          #(access_edge + offset - $realtime);
+          reset_time = $realtime;
+          core_assert_now();
+          abandon_core(late);
+
+          // Skip the quiet-port check at a core edge in the same time step, which may sample the ports first
+          from_negedge = reset_time - period_ns * $floor(reset_time / period_ns + 0.5);
+          if (from_negedge > -0.0005 && from_negedge < 0.0005)
+            core_reset_cycle = cycle + 1;
+
+          #(width * period_ns);
+          core_release_now();
+        end
+      end
+      begin
+        for (int k = 0; k < 300 && reply_time < 0.0; k++) begin
+          realtime edge_time;
+          @(posedge ring_clk);
+          edge_time = $realtime;
+          #0.001;
+          if (cfg_out_frame === 1'b1)
+            reply_time = edge_time;
+        end
+      end
+    join
+    if (reset_time < 0.0) begin
+      fail("ring_interrupt: the write's header never reached the ring node, so no reset was asserted");
+      outcome = "no header";
+      return;
+    end
+
+    // Judge the reply by the edge at which the access ended
+    end_time = reply_time - RING_PERIOD_NS;
+    in_access = reset_time < end_time;
+    clock_phase = reset_time - period_ns / 2.0 - period_ns * $floor((reset_time - period_ns / 2.0) / period_ns);
+    where = $sformatf("rst_n asserted at %0.3f ns, %0.1f ns after the access-phase edge and %0.3f ns after a clk edge, for %0d clk cycles, access ended %0.0f ns after that edge",
+                      reset_time, offset, clock_phase, width, end_time - access_edge);
+    if (reply_time < 0.0)
+      fail($sformatf("ring_interrupt: %s, no reply header left the node", where));
+    else if (in_access && !err)
+      fail($sformatf("ring_interrupt: %s, the reset came before the access ended but the reply 0x%08h has no error flag",
+                     where, reply_value));
+    else if (!in_access && err)
+      fail($sformatf("ring_interrupt: %s, the reset came after the access ended but the reply has the error flag",
+                     where));
+    if (!err && reply_value != INTERRUPT_MASK)
+      fail($sformatf("ring_interrupt: %s, the reply without the error flag carries 0x%08h, expected 0x%08h", where,
+                     reply_value, INTERRUPT_MASK));
+
+    // Wait for the sweep, then read the mask back
+    check_reset_credits();
+    status = 0;
+    for (int k = 0; k < 8 && !status[0]; k++)
+      read_register(REG_STATUS, status);
+    if (status != (1 | (expected_epoch << 1)))
+      fail($sformatf("ring_interrupt: %s, STATUS reads 0x%08h after the reset, expected 0x%08h", where, status,
+                     1 | (expected_epoch << 1)));
+    read_register(REG_WAY_MASK, mask_after);
+
+    // Compare the mask with the reply's error flag
+    // A write whose reply has no error flag is cleared again when the reset came after the access had ended.
+    expected_mask = (err || !in_access) ? 32'hF0 : INTERRUPT_MASK;
+    if (mask_after != expected_mask)
+      fail($sformatf("ring_interrupt: %s, WAY_MASK reads 0x%08h after the sweep with error flag %0b in the reply, expected 0x%08h",
+                     where, mask_after, err, expected_mask));
+    if (err)
+      flagged++;
+    if (!err || mask_after == INTERRUPT_MASK)
+      performed++;
+    if (in_access)
+      in_access_count++;
+    outcome = $sformatf("error +%0.0f 0x%02h", end_time - access_edge, mask_after);
+    if (!err)
+      outcome = $sformatf("done +%0.0f 0x%02h", end_time - access_edge, mask_after);
+
+    // Write and read back the mask, then restore its reset value
+    expect_write(REG_WAY_MASK, INTERRUPT_MASK, 0, INTERRUPT_MASK);
+    model.set_way_mask(8'(INTERRUPT_MASK));
+    expect_read(REG_WAY_MASK, INTERRUPT_MASK);
+    expect_write(REG_WAY_MASK, 32'hF0, 0, 32'hF0);
+    model.set_way_mask(8'hF0);
+  endtask
+
+  // Core reset alone at every point of a way mask write on the ring
+  task automatic test_ring_interrupt();
+    int widths[4];
+    int stride;
+    int width_count;
+    string width_list;
+    int cases;
+    int flagged;
+    int performed;
+    int in_access_count;
+    widths = '{1, 3, 2, 5};
+    cases = 0;
+    flagged = 0;
+    performed = 0;
+    in_access_count = 0;
+
+    // Read the sweep's stride and width count
+    stride = 1;
+    width_count = 4;
+    void'($value$plusargs("interrupt_stride=%d", stride));
+    void'($value$plusargs("interrupt_widths=%d", width_count));
+    if (stride < 1 || width_count < 1 || width_count > 4) begin
+      fail($sformatf("ring_interrupt: stride %0d and %0d widths are out of range (stride 1 or more, 1 to 4 widths)",
+                     stride, width_count));
+      return;
+    end
+    width_list = "";
+    for (int w = 0; w < width_count; w++)
+      width_list = {width_list, w > 0 ? "/" : "", $sformatf("%0d", widths[w])};
+    $display("[bench] ring_interrupt: offset stride %0d (%0.1f ns), rst_n for %s clk cycles", stride, 0.7 * stride,
+             width_list);
+
+    // Raise the cycle bound, because each case waits for a directory sweep and five ring accesses
+    max_cycles = cycle + 400000;
+
+    // Step the reset over the access in 0.7 ns, which is no multiple of either clock period
+    for (int step = 0; step <= 64; step += stride) begin
+      real offset;
+      real from_edge;
+      string outcomes;
+      offset = 0.1 + 0.7 * step;
+
+      // Skip a reset within 0.1 ns of a ring edge, where the zero-delay simulation would race the edge
+      from_edge = offset - RING_PERIOD_NS * $floor(offset / RING_PERIOD_NS + 0.5);
+      if (from_edge > -0.0999 && from_edge < 0.0999)
+        continue;
+
+      outcomes = "";
+      for (int w = 0; w < width_count; w++) begin
+        string outcome;
+        interrupt_write(offset, widths[w], outcome, flagged, performed, in_access_count);
+        outcomes = {outcomes, w > 0 ? ", " : "", outcome};
+        cases++;
+      end
+      $display("[bench] ring_interrupt: rst_n %0.1f ns after the access-phase edge, %s cycles: %s", offset,
+               width_list, outcomes);
+    end
+    $display("[bench] ring_interrupt: %0d cases, %0d replies with the error flag, %0d writes performed, %0d resets before the access ended",
+             cases, flagged, performed, in_access_count);
+    if (in_access_count == 0 || in_access_count == cases)
+      fail("ring_interrupt: every reset fell on the same side of the access's end");
+
+    // Use the core after the last reset
+    share_line(home(0, 180, 0), 16, 3);
+    expect_read(REG_STATUS, 1 | (expected_epoch << 1));
+    check_counters(0, 0, 0, 0, 0, 0);
+    finish_checks();
+  endtask
+
   // Ordering of completions, snoops and evicts
   task automatic test_ordering();
     int li;
@@ -4631,9 +4824,9 @@
   localparam real SPLIT_WINDOW_NS = 0.050;
 
   // Assert rst_n alone just before the edge that follows the node's entry into its access phase
-  // The request flip-flop would take 1 at that edge with the core still ready. Where the core-ready input fell
-  // between ring edges, that flip-flop may resolve so while the state register sees the reset, and the run
-  // deposits that outcome for one edge.
+  // The request flip-flop would take 1 at that edge with the core still ready. Where the core-reset synchronizer's
+  // output, which that flip-flop reads, fell between ring edges, the flip-flop may resolve so while the state
+  // register sees the reset, and the run deposits that outcome for one edge.
   task automatic split_core_reset(output bit deposited);
     realtime edge_time;
     bit entered;
@@ -4655,11 +4848,11 @@
       return;
     end
 
-    // Assert the core reset just before the next edge, sampling the core-ready input around it
+    // Assert the core reset just before the next edge, sampling the synchronizer's output around it
     #(edge_time + RING_PERIOD_NS - SPLIT_WINDOW_NS - $realtime);
-    ready_early = dut.u_ring.core_ready;
+    ready_early = dut.u_ring.core_ready_sync;
     if (ready_early !== 1'b1)
-      fail("ring_split: the node's core-ready input is low before the core reset");
+      fail("ring_split: the node's core-reset synchronizer output is low before the core reset");
     #(SPLIT_WINDOW_NS - SPLIT_LEAD_NS);
     core_assert_now();
     abandon_core(late);
@@ -4667,10 +4860,10 @@
     // Skip the quiet-port check at the next core edge, which may come a few picoseconds after the assertion
     core_reset_cycle = cycle + 1;
     #(SPLIT_LEAD_NS - 0.001);
-    ready_late = dut.u_ring.core_ready;
+    ready_late = dut.u_ring.core_ready_sync;
     @(posedge ring_clk);
 
-    // Deposit the ready core's request value where the input changed between edges
+    // Deposit the ready core's request value where the synchronizer's output changed between edges
     // The simulator gives a released variable its driven value back at once, so the force stands in for the deposit
     // until the node assigns the flip-flop again, at its next edge in the access phase or in a ring reset.
     if (ready_early !== ready_late) begin
@@ -4692,7 +4885,7 @@
       #0.001;
     end
     if (dut.u_ring.core_ready !== 1'b0)
-      fail("ring_split: the node's core-ready input is still high one ring edge after the core reset");
+      fail("ring_split: the core-ready copy that the node's state reads is still high one ring edge after the core reset");
   endtask
 
   // Core reset just before a ring edge during an access, then the next access
@@ -4715,10 +4908,10 @@
         split_core_reset(deposited);
       join
       if (deposited)
-        $display("[bench] ring_split: core-ready input fell within %0.0f ps before the edge, request flip-flop deposited at 1",
+        $display("[bench] ring_split: core-reset synchronizer output fell within %0.0f ps before the edge, request flip-flop deposited at 1",
                  SPLIT_WINDOW_NS * 1000.0);
       else
-        $display("[bench] ring_split: core-ready input changed only at ring edges, nothing deposited");
+        $display("[bench] ring_split: core-reset synchronizer output changed only at ring edges, nothing deposited");
       if (!err)
         fail($sformatf("ring_split: the %s that the core reset interrupted replies 0x%08h without the error flag",
                        access, value));
@@ -4817,6 +5010,7 @@
       "ring": test_ring();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
+      "ring_interrupt": test_ring_interrupt();
       "ordering": test_ordering();
       "random": test_random();
       "b0_attach": test_b0_attach();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -14,3 +14,4 @@
 +test=starve +slice=4
 +test=epoch_wrap +slice=6
 +test=ring_split +slice=8
++test=ring_interrupt +slice=10
