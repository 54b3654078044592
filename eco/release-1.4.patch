diff -ruN a/rtl/dedup_port.sv b/rtl/dedup_port.sv
--- a/rtl/dedup_port.sv
+++ b/rtl/dedup_port.sv
@@ -77,6 +77,7 @@
   logic [31:0]  crc_b;
   logic [1:0]   in_flight;
   logic         rx_busy;
+  logic         ready_q;
 
   // Synchronize on the ungated rx branch
   reset_sync u_rx_reset (
@@ -94,7 +95,7 @@
 
   // Gate clk_rx. Every term comes from the rx domain or the pin, and the
   // latch in the gate cell samples the OR without an enable flop.
-  assign rx_busy = in_valid || beat_valid || done_valid || !s_axis_tready;
+  assign rx_busy = in_valid || beat_valid || done_valid || !ready_q;
 
   assign rx_gate_enable = s_axis_tvalid
                        || rx_busy
@@ -115,7 +116,7 @@
     .clk           (rx_gclk),
     .rst_n         (rx_rst_n),
     .s_axis_tvalid (s_axis_tvalid),
-    .s_axis_tready (s_axis_tready),
+    .s_axis_tready (ready_q),
     .s_axis_tdata  (s_axis_tdata),
     .s_axis_tkeep  (s_axis_tkeep),
     .s_axis_tlast  (s_axis_tlast),
@@ -249,10 +250,15 @@
     .flush_ack          (rx_flush_ack),
     .flush_start        (rx_flush_start),
     .flushing           (rx_flushing),
-    .s_axis_tready      (s_axis_tready),
+    .s_axis_tready      (ready_q),
     .core_wake          (core_wake)
   );
 
+  // Drop tready as soon as the rx reset asserts. The registered ready falls only
+  // at the next edge, where the input register is already in reset and would
+  // lose the beat.
+  assign s_axis_tready = ready_q && rx_rst_n;
+
   // Present the signatures on the core side
   reset_sync u_core_reset (
     .clk       (clk_core),
diff -ruN a/tb/dedup_tb.sv b/tb/dedup_tb.sv
--- a/tb/dedup_tb.sv
+++ b/tb/dedup_tb.sv
@@ -566,6 +566,32 @@
     bench.rx_released(p, !core_in_reset && core_resets == resets);
   endtask
 
+  // Reset one port's rx domain 1 ns after its source raises tvalid, before
+  // the next rising edge. The source is not reset and keeps its beat, so
+  // tready must be low at every edge while the reset is held.
+  task automatic rx_reset_on_beat(input int p, input int cycles);
+    int resets;
+    wait (tvalid[p] === 1'b1);
+    #1.0;
+    if (clk_rx[p] !== 1'b0 || tvalid[p] !== 1'b1)
+      fail($sformatf("bench: port %0d reset missed the half period in which tvalid rose", p));
+    rst_rx_n[p] = 1'b0;
+    bench.rx_reset(p, 1);
+    resets = core_resets;
+
+    // Check tready at each edge in reset
+    for (int count = 1; count <= cycles; count++) begin
+      @(posedge clk_rx[p]);
+      if (tready[p] !== 1'b0)
+        fail($sformatf("s%0d_axis_tready is %b at edge %0d of its rx reset, so a waiting beat transfers and is lost",
+                       p, tready[p], count));
+    end
+
+    #(rx_period[p] / 4.0);
+    rst_rx_n[p] = 1'b1;
+    bench.rx_released(p, !core_in_reset && core_resets == resets);
+  endtask
+
   // Release the resets and wait out the clearing walk
   task automatic start_engine();
     int busy;
@@ -1043,6 +1069,32 @@
     phases = '{0.1, 0.45, 0.8};
 
     note("rst_rx: each rx reset alone; queued signatures may be lost in order, later packets and other ports must not be");
+
+    // Reset an idle port as its source raises tvalid with a one-beat packet
+    note($sformatf("rst_rx: each idle port reset 1 ns after tvalid rises, the source not reset; the beat taken at edge %0d",
+                   bench.ready_low_edges() + 1));
+    for (int p = 0; p < PORTS; p++) begin
+      if (tvalid[p] !== 1'b0 || bench.pending[p].size() > 0) fail($sformatf("bench: port %0d is not idle", p));
+      if (tready[p] !== 1'b1) fail($sformatf("s%0d_axis_tready is %b with the port idle", p, tready[p]));
+      id = bench.new_packet(p, 8, 0, 0, 0);
+      send(id);
+      rx_reset_on_beat(p, 6);
+      if (!bench.bound_armed[p]) fail("bench: the tready bound was not armed");
+
+      // Wait for the beat, which transfers once the flush ends
+      while (bench.packets[id].state < SENT && bench.rx_cycle[p] - bench.rx_release[p] < 2 * bench.ready_low_edges())
+        @(posedge clk_rx[p]);
+      if (bench.packets[id].state < SENT)
+        fail($sformatf("port %0d: the beat kept through the rx reset still waits %0d edges after the release", p,
+                       2 * bench.ready_low_edges()));
+      taken = bench.packets[id].first_rx - bench.rx_release[p];
+      if (taken != bench.ready_low_edges() + 1 || !bench.ready_at_bound[p])
+        fail($sformatf("port %0d: the beat kept through the rx reset taken at edge %0d after the release, expected %0d",
+                       p, taken, bench.ready_low_edges() + 1));
+      wait_verdict(id, 2000);
+    end
+    check_counters("after the resets under a waiting beat");
+
     bench.set_traffic(14, 120, 4, 30, 0);
     start_traffic(0, PORTS - 1);
     wait_cycles(400);
diff -ruN a/tb/dedup_tb_pkg.sv b/tb/dedup_tb_pkg.sv
--- a/tb/dedup_tb_pkg.sv
+++ b/tb/dedup_tb_pkg.sv
@@ -964,7 +964,7 @@
       rx_cycle[p]++;
       rx_reset_edges[p] = in_reset ? rx_reset_edges[p] + 1 : 0;
       since = in_reset ? 0 : rx_cycle[p] - rx_release[p];
-      if (checking && rx_reset_edges[p] >= 2 && ready !== 1'b0)
+      if (checking && rx_reset_edges[p] >= 1 && ready !== 1'b0)
         complain($sformatf("s%0d_axis_tready is %b during its rx reset", p, ready));
       if (checking && !in_reset && !core_in_reset && $isunknown(ready))
         complain($sformatf("s%0d_axis_tready is unknown", p));
@@ -1100,16 +1100,21 @@
 
     // An rx reset abandons the packet in progress at once, and queued
     // signatures may or may not get verdicts. One whose tlast came in the
-    // last two rx cycles is still in the rx pipeline and is lost.
-    function void rx_reset(int p);
-      if (source_id[p] >= 0) begin
-        if (packets[source_id[p]].fate == NORMAL) unsettled--;
-        packets[source_id[p]].state = ABORTED;
-        packets[source_id[p]].fate = MUST_LOSE;
-      end
-      source_id[p] = -1;
-      source_beat[p] = 0;
-      source_waiting[p] = 0;
+    // last two rx cycles is still in the rx pipeline and is lost. A source
+    // that is not reset may keep offering a packet that has not started.
+    function void rx_reset(int p, bit keep_source = 0);
+      if (keep_source && source_beat[p] != 0)
+        complain($sformatf("bench: port %0d kept its source through an rx reset in the middle of a packet", p));
+      if (!keep_source) begin
+        if (source_id[p] >= 0) begin
+          if (packets[source_id[p]].fate == NORMAL) unsettled--;
+          packets[source_id[p]].state = ABORTED;
+          packets[source_id[p]].fate = MUST_LOSE;
+        end
+        source_id[p] = -1;
+        source_beat[p] = 0;
+        source_waiting[p] = 0;
+      end
       for (int i = 0; i < pending[p].size(); i++)
         set_fate(pending[p][i], packets[pending[p][i]].tlast_rx + 2 >= rx_cycle[p] ? MUST_LOSE : MAY_LOSE);
     endfunction
