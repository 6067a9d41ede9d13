--- a/rtl/cpr_window.sv
+++ b/rtl/cpr_window.sv
@@ -102,27 +102,31 @@
   // A start claims the accumulator of its parity at its own entry position. A short
   // block with a larger W can reach its entry position after the next block, so a
   // claim is taken only from a start younger than the owner's, and the youngest wins.
-  function automatic logic [3:0] window_length(input logic bank);
-    return 4'(cfg_window[bank]) + 4'd1;
+  function automatic logic [3:0] window_length(input logic [1:0][2:0] window, input logic bank);
+    return 4'(window[bank]) + 4'd1;
   endfunction
 
   logic [4:0]      claims_here;
   logic [1:0]      claim;
   logic [1:0][2:0] claim_position;
+  logic [1:0]      claim_bank;     // bank of the claiming start
   logic [1:0][2:0] owner_start;  // position of the owner's start word, 7 once past the taps
 
   for (genvar j = 0; j <= 4; j++) begin : g_claim
-    assign claims_here[j] = position_start[j] & (3'd4 - 3'(window_length(position_bank[j]) >> 1) == 3'(j));
+    assign claims_here[j] = position_start[j]
+                          & (3'd4 - 3'(window_length(cfg_window, position_bank[j]) >> 1) == 3'(j));
   end
 
   always_comb begin
     for (int p = 0; p < 2; p++) begin
       claim[p] = 1'b0;
       claim_position[p] = '0;
+      claim_bank[p] = 1'b0;
       for (int j = 4; j >= 0; j--) begin
         if (claims_here[j] && position_parity[j] == 1'(p) && 3'(j) < owner_start[p]) begin
           claim[p] = 1'b1;
           claim_position[p] = 3'(j);
+          claim_bank[p] = position_bank[j];
         end
       end
     end
@@ -136,11 +140,30 @@
   logic [1:0]                        leave_ok;
   logic [1:0][TEST_PHASES-1:0][17:0] accumulator;
 
+  // LEAVING WORD
+  // owner_leave is 5 to 8 in use, but its four bits reach 15. Positions past the last read as
+  // empty words, so that no value of the register selects an undefined one.
+  localparam int LEAVE_SLOTS = 16;
+
+  logic [LEAVE_SLOTS-1:0]                        leave_valid;
+  logic [LEAVE_SLOTS-1:0]                        leave_counted;
+  logic [LEAVE_SLOTS-1:0]                        leave_parity;
+  logic [LEAVE_SLOTS-1:0][TEST_PHASES-1:0][14:0] leave_metric;
+
+  assign leave_valid[DEPTH:0] = position_valid;
+  assign leave_counted[DEPTH:0] = position_counted;
+  assign leave_parity[DEPTH:0] = position_parity;
+  assign leave_metric[DEPTH:0] = position_metric;
+  assign leave_valid[LEAVE_SLOTS-1:DEPTH+1] = '0;
+  assign leave_counted[LEAVE_SLOTS-1:DEPTH+1] = '0;
+  assign leave_parity[LEAVE_SLOTS-1:DEPTH+1] = '0;
+  assign leave_metric[LEAVE_SLOTS-1:DEPTH+1] = '0;
+
   for (genvar p = 0; p < 2; p++) begin : g_parity
     assign enter_position[p] = claim[p] ? claim_position[p] : owner_enter[p];
     assign enter_ok[p] = position_valid[4'(enter_position[p])] & (position_parity[4'(enter_position[p])] == 1'(p));
-    assign leave_ok[p] = !claim[p] & position_valid[owner_leave[p]] & position_counted[owner_leave[p]]
-                       & (position_parity[owner_leave[p]] == 1'(p));
+    assign leave_ok[p] = !claim[p] & leave_valid[owner_leave[p]] & leave_counted[owner_leave[p]]
+                       & (leave_parity[owner_leave[p]] == 1'(p));
 
     always_ff @(posedge gated_clk) begin
       if (rst) begin
@@ -149,7 +172,7 @@
         owner_start[p] <= 3'd7;
       end else if (claim[p]) begin
         owner_enter[p] <= claim_position[p];
-        owner_leave[p] <= 4'(claim_position[p]) + window_length(position_bank[claim_position[p]]);
+        owner_leave[p] <= 4'(claim_position[p]) + window_length(cfg_window, claim_bank[p]);
         owner_start[p] <= claim_position[p] + 3'd1;
       end else if (owner_start[p] != 3'd7) begin
         owner_start[p] <= owner_start[p] + 3'd1;
@@ -163,7 +186,7 @@
 
       assign kept = claim[p] ? 18'd0 : accumulator[p][b];
       assign entering = enter_ok[p] ? 18'(position_metric[enter_position[p]][b]) : 18'd0;
-      assign leaving = leave_ok[p] ? 18'(position_metric[owner_leave[p]][b]) : 18'd0;
+      assign leaving = leave_ok[p] ? 18'(leave_metric[owner_leave[p]][b]) : 18'd0;
 
       always_ff @(posedge gated_clk) begin
         if (rst) begin
