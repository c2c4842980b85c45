--- a/rtl/candidate_unit.sv
+++ b/rtl/candidate_unit.sv
@@ -306,8 +306,8 @@
   assign clear_busy = clear_active;
 
   // Count the queue from the cycle that the minimum tree takes a probe, so that empty and full read as if
-  // the probe were already stored
-  assign queue_empty = queue_count == '0;
+  // the probe were already stored. Launches also wait while a final table waits, so that the queue drains.
+  assign queue_empty = (queue_count == '0) & ~final_any;
   assign queue_full = queue_count == 3'(QUEUE_DEPTH);
 
   // Register whether any place is held and the first one's slot, so that the head's slot needs no
@@ -395,18 +395,21 @@
   // in the search's input register, so the stall needs no lookup of the valid bits.
   assign head_stall = head_fresh ? count_full : (last_valid & (last_slot == head_slot) & (&last_entries));
   assign refresh_reading = refresh_picking | refresh_ranking;
-  assign start_final = ~drop & ~probe_valid & ~count_valid & ~final_active & ~refresh_reading & final_waiting;
-  assign pop = ~drop & ~probe_valid & ~insert_pending & ~final_active & ~refresh_reading & ~final_any
-               & head_ready & ~head_stall;
+  // Pop taken probes ahead of a waiting final table, which starts only once the queue, its handoff and the
+  // take are empty. Pops held for the table let the probes in flight fill the queue, and the tree refused one.
+  assign start_final = ~drop & ~probe_valid & ~count_valid & ~final_active & ~refresh_reading & final_waiting
+                       & ~head_ready & ~queue_take;
+  assign pop = ~drop & ~probe_valid & ~insert_pending & ~final_active & ~refresh_reading & head_ready
+               & ~head_stall;
   // Start no refresh in the cycle that a final request arrives, since refresh_next can still be the freed
   // slot then and the stale check sees a started refresh only from the next cycle.
   assign start_refresh = ~drop & core_active & ~probe_valid & ~count_valid & ~final_active & ~refresh_reading
                          & ~refresh_keying & ~final_any & ~final_valid & queue_empty & ~refresh_request_valid
                          & refresh_ready & (|refresh_eligible);
 
-  // Select the addresses from registered state. The probe, final and refresh stages never overlap, so
-  // only the idle choice has an order. The probe's slot is chosen last, since a replacement in C decides it.
-  assign idle_address = final_waiting ? final_pick : head_ready ? head_slot : refresh_next;
+  // Select the addresses from registered state. The stages never overlap, and an idle head goes before a
+  // waiting final table. The probe's slot is chosen last, since a replacement in C decides it.
+  assign idle_address = head_ready ? head_slot : final_waiting ? final_pick : refresh_next;
   assign base_address = clear_active ? clear_address
                         : {1'b0, final_active ? final_current : refresh_reading ? refresh_read_slot : idle_address};
   assign key_address = (~clear_active & (probe_valid | insert_pending)) ? {1'b0, probe_slot} : base_address;
@@ -794,7 +797,7 @@
   end
 
   // Clear the slot's valid bits in the first reporting cycle, when nothing else can touch the slot. Whether
-  // any slot is pending is registered beside the mask, so that the pop waits on one flop.
+  // any slot is pending is registered beside the mask, so that the launch hold waits on one flop.
   always_comb begin
     final_pending_next = start_final ? (final_pending & ~final_pick_onehot) : final_pending;
     if (final_valid & core_active) begin
