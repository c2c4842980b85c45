--- a/rtl/candidate_unit.sv
+++ b/rtl/candidate_unit.sv
@@ -398,9 +398,11 @@
   assign start_final = ~drop & ~probe_valid & ~count_valid & ~final_active & ~refresh_reading & final_waiting;
   assign pop = ~drop & ~probe_valid & ~insert_pending & ~final_active & ~refresh_reading & ~final_any
                & head_ready & ~head_stall;
+  // Start no refresh in the cycle that a final request arrives, since refresh_next can still be the freed
+  // slot then and the stale check sees a started refresh only from the next cycle.
   assign start_refresh = ~drop & core_active & ~probe_valid & ~count_valid & ~final_active & ~refresh_reading
-                         & ~refresh_keying & ~final_any & queue_empty & ~refresh_request_valid & refresh_ready
-                         & (|refresh_eligible);
+                         & ~refresh_keying & ~final_any & ~final_valid & queue_empty & ~refresh_request_valid
+                         & refresh_ready & (|refresh_eligible);
 
   // Select the addresses from registered state. The probe, final and refresh stages never overlap, so
   // only the idle choice has an order. The probe's slot is chosen last, since a replacement in C decides it.
