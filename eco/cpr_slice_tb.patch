--- a/tb/cpr_slice_tb.sv
+++ b/tb/cpr_slice_tb.sv
@@ -720,6 +720,86 @@
   end
 `endif
 
+  // SETTING PROBE
+  // Built only with SETTING_PROBE defined, for the same reason as the queue probe. It prints every switch of
+  // the start bank, every application with its cause, every rise of the acknowledge and every change of the
+  // request. It also counts core resets that meet a raised acknowledge before a ring edge has sampled it,
+  // and requests dropped in the cycle in which the slice drains with a setting in the start bank.
+`ifdef SETTING_PROBE
+  localparam logic [2:0] CONFIG_READY = 3'd5;
+  localparam logic [2:0] CONFIG_ARMED = 3'd6;
+
+  int      probe_edges;
+  int      applied_at_start;
+  int      applied_on_drain;
+  int      applied_after_drain;
+  int      races_reached;
+  int      drops_on_drain;
+  realtime acknowledge_time;
+  realtime ring_edge_time;
+
+  function automatic int cycle_at(realtime edge_time);
+    return int'($floor(edge_time / read_period()));
+  endfunction
+
+  always @(posedge ring_clk)
+    ring_edge_time = $realtime;
+
+  always @(posedge dut.u_config.ack) begin
+    acknowledge_time = $realtime;
+    $display("BENCH acknowledge raised on the edge of cycle %0d", cycle_at(acknowledge_time));
+  end
+
+  // Ring edges are counted from 0, the first rising edge of ring_clk.
+  always @(dut.u_ring.request)
+    if (!$isunknown(dut.u_ring.request))
+      $display("BENCH request %s on ring edge %0d", dut.u_ring.request ? "opened" : "closed", ring_edges - 1);
+
+  // The values read here are those before the edge.
+  always @(posedge clk) begin
+    string cause;
+    probe_edges++;
+    if (dut.rst === 1'b0) begin
+      if (dut.u_config.apply === 1'b1) begin
+        if (dut.u_config.state == CONFIG_READY) begin
+          cause = "on a drained slice, waiting for it";
+          applied_after_drain++;
+        end else if (dut.u_config.start_accepted) begin
+          cause = "at a block start";
+          applied_at_start++;
+        end else begin
+          cause = "on a drained slice, from the start bank";
+          applied_on_drain++;
+        end
+        $display("BENCH setting applied in cycle %0d %s, k %0d", probe_edges - 1, cause,
+                 dut.u_config.residency);
+      end
+      if (dut.u_config.state == CONFIG_ARMED && dut.u_config.drained === 1'b1 && dut.u_config.drop === 1'b1 &&
+          !dut.u_config.start_accepted) begin
+        drops_on_drain++;
+        $display("BENCH request dropped in cycle %0d, the first with the slice drained", probe_edges - 1);
+      end
+      if (dut.u_config.switch_bank === 1'b1 || dut.u_config.revert === 1'b1 ||
+          (dut.u_config.apply === 1'b1 && dut.u_config.state == CONFIG_READY))
+        $display("BENCH start bank %0d from cycle %0d (%s)", !dut.cfg_start_bank, probe_edges,
+                 dut.u_config.revert === 1'b1 ? "request dropped" : "new setting");
+    end
+  end
+
+  always @(negedge rst_n) begin
+    if (dut.u_config.ack === 1'b1 && $realtime - acknowledge_time < 10.0) begin
+      if (ring_edge_time < acknowledge_time) begin
+        races_reached++;
+        $display("BENCH race reached: core reset %0.3f ns after the acknowledge of cycle %0d, before any ring edge",
+                 $realtime - acknowledge_time, cycle_at(acknowledge_time));
+      end else begin
+        $display("BENCH core reset %0.3f ns after the acknowledge of cycle %0d, after a ring edge",
+                 $realtime - acknowledge_time, cycle_at(acknowledge_time));
+      end
+    end
+  end
+`endif
+
   // WATCHDOG
   int watchdog_limit;
   int watchdog_cycles;
@@ -804,6 +884,11 @@
 `else
     $display("BENCH queue occupancy not probed in this build");
 `endif
+`ifdef SETTING_PROBE
+    $display("BENCH settings applied: %0d at a block start, %0d from the start bank on a drained slice, %0d %s",
+             applied_at_start, applied_on_drain, applied_after_drain, "after a drain");
+    $display("BENCH races reached: %0d, requests dropped as the slice drains: %0d", races_reached, drops_on_drain);
+`endif
     if (error_count != 0)
       stop_failed($sformatf("%0d errors, first: %s", error_count, first_error));
     $display("BENCH PASS");
