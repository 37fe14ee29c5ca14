# ==============================================================================
# rtl.patch : Pass bound in the lane, change to the frozen RTL
# ==============================================================================
#
# For patch -p1 from the repository root, applied by make eco-src to a copy.

--- a/rtl/isu_lane.sv
+++ b/rtl/isu_lane.sv
@@ -209,21 +209,28 @@
   localparam int PAIRS = STRANDS * (STRANDS - 1) / 2;
 
   logic [PAIRS-1:0]                older_pair;
+  logic [PAIRS-1:0]                older_next_pair;
   logic [STRANDS-1:0][STRANDS-1:0] older;
+  logic [STRANDS-1:0][STRANDS-1:0] older_next;
 
   for (genvar a = 0; a < STRANDS; a++) begin : g_age_row
     for (genvar b = 0; b < STRANDS; b++) begin : g_age_column
       if (a < b) begin : g_stored
         localparam int PAIR = a * STRANDS - a * (a + 1) / 2 + b - a - 1;
 
+        assign older_next_pair[PAIR] = rob_older(head_rob_next[a], head_rob_next[b]);
+
         always_ff @(posedge lane_clk) begin
-          older_pair[PAIR] <= rob_older(head_rob_next[a], head_rob_next[b]);
+          older_pair[PAIR] <= older_next_pair[PAIR];
         end
 
-        assign older[a][b] = older_pair[PAIR];
-        assign older[b][a] = ~older_pair[PAIR];
+        assign older[a][b]      = older_pair[PAIR];
+        assign older[b][a]      = ~older_pair[PAIR];
+        assign older_next[a][b] = older_next_pair[PAIR];
+        assign older_next[b][a] = ~older_next_pair[PAIR];
       end else if (a == b) begin : g_diagonal
-        assign older[a][b] = 1'b0;
+        assign older[a][b]      = 1'b0;
+        assign older_next[a][b] = 1'b0;
       end
     end
   end
@@ -234,16 +241,21 @@
 
   // In the cycle the registered wake is broadcast, its result will take the
   // result port in the cycle a single-cycle micro-op selected now would use,
-  // so only multi-cycle heads may be selected.
+  // so only multi-cycle heads may be selected. A head younger than a head at
+  // the pass bound is masked; the mask bit comes from a register.
   logic [STRANDS-1:0] eligible;
   logic [STRANDS-1:0] head_waiting;
+  logic [STRANDS-1:0] lookup_request;
+  logic [STRANDS-1:0] block_mask;
+  logic [STRANDS-1:0] lookup_allow;
 
   for (genvar s = 0; s < STRANDS; s++) begin : g_eligible
     logic blocked;
 
-    assign blocked         = flush | (wake_reserve & ~head_half[s][MULTI_CYCLE_BIT]);
-    assign eligible[s]     = head_valid[s] & head_ready[s][0] & head_ready[s][1] & ~blocked;
-    assign head_waiting[s] = head_valid[s] & ~(head_ready[s][0] & head_ready[s][1]);
+    assign blocked           = flush | (wake_reserve & ~head_half[s][MULTI_CYCLE_BIT]);
+    assign eligible[s]       = head_valid[s] & head_ready[s][0] & head_ready[s][1] & ~blocked & ~block_mask[s];
+    assign head_waiting[s]   = head_valid[s] & ~(head_ready[s][0] & head_ready[s][1]);
+    assign lookup_request[s] = head_waiting[s] & lookup_allow[s];
   end
 
   isu_lane_oldest #(
@@ -254,15 +266,34 @@
     .grant   (grant)
   );
 
+  // The lookup's request is the waiting heads, narrowed in the holding
+  // head's turn of a pass-bound block
   isu_lane_lookup #(
     .STRANDS (STRANDS)
   ) u_lookup (
     .refill_arrived (refill_arrived),
-    .head_waiting   (head_waiting),
+    .head_waiting   (lookup_request),
     .older          (older),
     .lookup_head    (lookup_head)
   );
 
+  // Pass bound of a waiting head
+  isu_lane_pass_bound #(
+    .STRANDS (STRANDS)
+  ) u_pass_bound (
+    .lane_clk       (lane_clk),
+    .reset          (reset),
+    .flush          (flush),
+    .grant          (grant),
+    .head_valid     (head_valid),
+    .head_waiting   (head_waiting),
+    .older          (older),
+    .older_next     (older_next),
+    .refill_arrived (refill_arrived),
+    .block_mask     (block_mask),
+    .lookup_allow   (lookup_allow)
+  );
+
   // Selected head
   logic                  selected;
   logic [1:0]            selected_strand;
