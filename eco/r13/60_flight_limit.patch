--- a/rtl/probe_select.sv
+++ b/rtl/probe_select.sv
@@ -70,6 +70,7 @@
   localparam int STAMP_W = occ_pkg::STAMP_W;
   localparam int COUNT_W = occ_pkg::COUNT_W;
   localparam logic [15:0] LFSR_SEED = 16'hACE1;
+  localparam int FLIGHT_LIMIT = 5;
 
   // Lane choice
   logic [15:0]                       lfsr;
@@ -85,6 +86,7 @@
   logic                              hold_fill;
   logic                              walk_pass;
   logic                              probe_allowed;
+  logic [ID_W:0]                     flight_count;
   logic                              launch;
   logic [1:0]                        launch_lane;
   logic [ID_W-1:0]                   next_id;
@@ -179,8 +181,19 @@
     end
   end
 
-  // Probe at most every other cycle, and only with the candidate queue empty
-  assign probe_allowed = core_active & ~flush & queue_empty & ~stage_probe_valid;
+  // Count the probes in flight, launched and neither taken nor retired
+  always_comb begin
+    flight_count = '0;
+    for (int id = 0; id < IDS; id++) begin
+      flight_count = flight_count + (ID_W + 1)'(live[id] | done[id]);
+    end
+  end
+
+  // Probe at most every other cycle, only with the candidate queue empty, and only while fewer than five
+  // probes are in flight. The queue has five places, so every probe in flight has a place kept for it, and
+  // the tree takes it however long the candidate unit holds its pops.
+  assign probe_allowed = core_active & ~flush & queue_empty & ~stage_probe_valid
+                         & (flight_count < (ID_W + 1)'(FLIGHT_LIMIT));
 
   // Hold a zero-length walk update that cannot be probed in its cycle and take it off the broadcast,
   // since it adds nothing. The held key goes ahead of every sampled probe, on the walk lane when
--- a/rtl/candidate_unit.sv
+++ b/rtl/candidate_unit.sv
@@ -53,7 +53,7 @@
   localparam int FIELD_W = occ_pkg::ENTRY_FIELD_W;
   localparam int INDEX_W = 3;
   localparam int RANK_W = COUNT_W + AGE_W + 1;
-  localparam int QUEUE_DEPTH = 4;
+  localparam int QUEUE_DEPTH = 5;
   localparam int WORD_W = 256;
   localparam int REFRESH_GAP = 32;
   localparam logic [AGE_W-1:0] AGE_LIMIT = '1;
@@ -64,8 +64,8 @@
   logic [COUNT_W-1:0]                    queue_min [QUEUE_DEPTH];
   logic [QUEUE_DEPTH-1:0]                queue_pass;
   logic [QUEUE_DEPTH-1:0]                queue_clock;
-  logic [1:0]                            queue_head;
-  logic [1:0]                            queue_tail;
+  logic [2:0]                            queue_head;
+  logic [2:0]                            queue_tail;
   logic [2:0]                            queue_count;
   logic                                  push_valid;
   logic [QUEUE_DEPTH-1:0]                queue_held;
@@ -302,6 +302,10 @@
     return result;
   endfunction
 
+  function automatic logic [2:0] next_place(input logic [2:0] place);
+    return (place == 3'(QUEUE_DEPTH - 1)) ? '0 : place + 1'b1;
+  endfunction
+
   assign drop = flush | clear_active;
   assign clear_busy = clear_active;
 
@@ -313,7 +317,7 @@
   // Register whether any place is held and the first one's slot, so that the head's slot needs no
   // pointer decode. The first place of the next cycle may be the one written in this cycle.
   always_comb begin
-    logic [1:0] first;
+    logic [2:0] first;
     held_next = queue_held;
     if (push_valid) begin
       held_next[queue_tail] = 1'b1;
@@ -321,7 +325,7 @@
     if (pop) begin
       held_next[queue_head] = 1'b0;
     end
-    first = queue_head + 2'(pop);
+    first = pop ? next_place(queue_head) : queue_head;
     stored_slot_next = (push_valid & ~queue_held[first]) ? push_slot : queue_slot[first];
   end
 
@@ -337,10 +341,10 @@
     end else begin
       push_valid <= queue_take;
       if (push_valid) begin
-        queue_tail <= queue_tail + 1'b1;
+        queue_tail <= next_place(queue_tail);
       end
       if (pop) begin
-        queue_head <= queue_head + 1'b1;
+        queue_head <= next_place(queue_head);
       end
       queue_held <= held_next;
       head_stored <= |held_next;
@@ -352,7 +356,7 @@
   for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : g_queue
     clock_gate u_queue_gate (
       .clk         (core_clk),
-      .enable      (push_valid & (queue_tail == 2'(place))),
+      .enable      (push_valid & (queue_tail == 3'(place))),
       .test_enable (test_enable),
       .gated_clk   (queue_clock[place])
     );
--- a/rtl/min_tree.sv
+++ b/rtl/min_tree.sv
@@ -145,6 +145,11 @@
   assign read_id = fast_candidate ? result_id[0] : slow_id;
   assign queue_take = fast_push | slow_push;
 
+  // Probe selection keeps a queue place for every probe in flight, so the queue never refuses one
+  assert property (@(posedge core_clk) disable iff (!core_reset_n || flush)
+                   !(queue_full && (fast_ready || (slow_valid && done[slow_id] && !fast_candidate))))
+    else $error("the candidate queue refused a probe");
+
   // Register the taken probe with its four values, because the candidate queue is far from the tree.
   // The queue counts the probe from the take, so that nothing else sees the extra cycle. The queue reads
   // these registers only in the cycle after a take, so they load whenever a take may come, which keeps the
