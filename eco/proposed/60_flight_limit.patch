--- a/rtl/candidate_unit.sv
+++ b/rtl/candidate_unit.sv
@@ -18,6 +18,7 @@
   input  logic                                                   push_pass,
   output logic                                                   queue_empty,
   output logic                                                   queue_full,
+  input  logic                                                   flight_low,
 
   // Slots
   input  logic [occ_pkg::SLOTS-1:0][occ_pkg::QUEUE_W-1:0]        slot_queue,
@@ -395,14 +396,16 @@
   // in the search's input register, so the stall needs no lookup of the valid bits.
   assign head_stall = head_fresh ? count_full : (last_valid & (last_slot == head_slot) & (&last_entries));
   assign refresh_reading = refresh_picking | refresh_ranking;
-  // Pop taken probes ahead of a waiting final table, which starts only once the queue, its handoff and the
-  // take are empty. Pops held for the table let the probes in flight fill the queue, and the tree refused one.
+  // Pop taken probes ahead of a waiting final table, which starts once the queue, its handoff and the take
+  // are empty and at most three probes are in flight. The table holds the pops for up to nine cycles: the
+  // queue takes those three meanwhile, and a probe launched after the start arrives after the table.
   assign start_final = ~drop & ~probe_valid & ~count_valid & ~final_active & ~refresh_reading & final_waiting
-                       & ~head_ready & ~queue_take;
+                       & ~head_ready & ~queue_take & flight_low;
   assign pop = ~drop & ~probe_valid & ~insert_pending & ~final_active & ~refresh_reading & head_ready
                & ~head_stall;
   // Start no refresh in the cycle that a final request arrives, since refresh_next can still be the freed
-  // slot then and the stale check sees a started refresh only from the next cycle.
+  // slot then and the stale check sees a started refresh only from the next cycle. The read holds the pops
+  // for two cycles only, so the unit still pops before a fifth probe in flight arrives, and launches go on.
   assign start_refresh = ~drop & core_active & ~probe_valid & ~count_valid & ~final_active & ~refresh_reading
                          & ~refresh_keying & ~final_any & ~final_valid & queue_empty & ~refresh_request_valid
                          & refresh_ready & (|refresh_eligible);
--- a/rtl/probe_select.sv
+++ b/rtl/probe_select.sv
@@ -57,7 +57,8 @@
   output logic                                               probe_launched,
   output logic                                               probe_lost,
   output logic [occ_pkg::SLOTS-1:0]                          record_busy,
-  output logic [occ_pkg::SLOTS-1:0]                          launch_busy
+  output logic [occ_pkg::SLOTS-1:0]                          launch_busy,
+  output logic                                               flight_low
 );
 
   localparam int ROWS = occ_pkg::ROWS;
@@ -70,6 +71,7 @@
   localparam int STAMP_W = occ_pkg::STAMP_W;
   localparam int COUNT_W = occ_pkg::COUNT_W;
   localparam logic [15:0] LFSR_SEED = 16'hACE1;
+  localparam int FLIGHT_LIMIT = 5;
 
   // Lane choice
   logic [15:0]                       lfsr;
@@ -85,6 +87,7 @@
   logic                              hold_fill;
   logic                              walk_pass;
   logic                              probe_allowed;
+  logic [ID_W:0]                     flight_count;
   logic                              launch;
   logic [1:0]                        launch_lane;
   logic [ID_W-1:0]                   next_id;
@@ -179,8 +182,19 @@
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
+  // probes are in flight. Probes whose rows answer late stay in flight while the queue is empty, and can
+  // then reach the tree one a cycle. With five at most, the unit pops one before the fifth is taken.
+  assign probe_allowed = core_active & ~flush & queue_empty & ~stage_probe_valid
+                         & (flight_count < (ID_W + 1)'(FLIGHT_LIMIT));
 
   // Hold a zero-length walk update that cannot be probed in its cycle and take it off the broadcast,
   // since it adds nothing. The held key goes ahead of every sampled probe, on the walk lane when
@@ -419,6 +433,16 @@
     end
   end
 
+  // Register whether at most three probes are in flight, for the final table's start in the far candidate
+  // unit. A table starts only while launches are held, so the flag still holds a cycle late.
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      flight_low <= 1'b1;
+    end else begin
+      flight_low <= flight_count < (ID_W + 1)'(FLIGHT_LIMIT - 1);
+    end
+  end
+
   // Mark the slots that records still carry
   always_comb begin
     record_busy = '0;
--- a/rtl/spine.sv
+++ b/rtl/spine.sv
@@ -101,6 +101,7 @@
   // Candidate queue
   logic                              queue_empty;
   logic                              queue_full;
+  logic                              flight_low;
   logic                              queue_take;
   logic [SLOT_W-1:0]                 push_slot;
   logic [KEY_W-1:0]                  push_key;
@@ -177,7 +178,8 @@
     .probe_launched    (probe_launched),
     .probe_lost        (probe_lost),
     .record_busy       (record_busy),
-    .launch_busy       (launch_busy)
+    .launch_busy       (launch_busy),
+    .flight_low        (flight_low)
   );
 
   min_tree u_min_tree (
@@ -235,6 +237,7 @@
     .push_pass             (push_pass),
     .queue_empty           (queue_empty),
     .queue_full            (queue_full),
+    .flight_low            (flight_low),
     .slot_queue            (slot_queue),
     .slot_occupied         (slot_occupied),
     .final_valid           (final_valid),
