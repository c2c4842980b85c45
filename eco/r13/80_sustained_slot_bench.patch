--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -2542,6 +2542,123 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // sustained_slot: a full candidate table probed in long bursts, then a queue with an enqueue and a dequeue
+  // every cycle
+
+  // One cycle of one queue: an enqueue of one of its flows, and a dequeue while it holds more than backlog packets
+  task automatic queue_cycle(int queue, bit [63:0] flows [$], int backlog);
+    int pick;
+    int cells;
+    draw_packet(flows.size(), 1, 511, pick, cells);
+    if (model.memory.size(queue) > backlog) push_deq(queue, cycle + 1);
+    push_enq(queue, flows[pick], cells, cycle + 1);
+    wait_cycles(1);
+  endtask
+
+  task automatic queue_flows(ref bit [63:0] flows [$]);
+    int count = rng.range(10, 30);
+    for (int i = 0; i < count; i++) flows.push_back(new_flow());
+  endtask
+
+  // Replacements in a queue's table, told from other removes by the age that the replacing probe gave the key
+  function automatic int replacements(int queue);
+    int count = 0;
+    foreach (model.log[i]) if (model.log[i].queue == queue && model.log[i].kind == 1 && model.log[i].age != 0) count++;
+    return count;
+  endfunction
+
+  task automatic run_sustained_slot();
+    int busy;
+    int steady;
+    bit [63:0] busy_flows [$];
+    bit [63:0] steady_flows [$];
+    slot_record s;
+    int threshold;
+    int backlog;
+    int length;
+    longint taken_before;
+    longint taken_after;
+    longint offered_before;
+    longint descriptors_reg;
+    longint walk_reg;
+    longint probes_reg;
+    longint rows_lost;
+    longint top_lost;
+    int probes_lost;
+    int reports_dropped;
+    int cng_dropped;
+    int latency;
+    int difference;
+
+    cycle_limit = 40000;
+    power_up();
+    check_identity();
+    threshold = rng.range(20, 200);
+    configure(SEEDS_WIDE, threshold);
+    read32(0, REG_EVENTS_TAKEN, taken_before);
+    offered_before = events_offered;
+
+    // One congested queue whose flows pass THRESHOLD with a packet or two, so that its table fills and
+    // replacements follow
+    busy = new_queue();
+    queue_flows(busy_flows);
+    $display("occ_tb: sustained_slot: queue %0d with %0d flows, THRESHOLD %0d", busy, busy_flows.size(), threshold);
+    prefill(busy, busy_flows, 31, 1, 511);
+    set_flag(busy);
+    wait_counting(busy, 2000);
+    s = model.lookup(busy);
+
+    // Bursts of one enqueue a cycle, with a dequeue whenever the queue holds more than 30 packets
+    for (int burst = 0; burst < 4; burst++) begin
+      length = rng.range(1000, 4000);
+      for (int i = 0; i < length; i++) queue_cycle(busy, busy_flows, 30);
+      $display("occ_tb: sustained_slot: burst of %0d cycles to cycle %0d, reports %0d/%0d, %0d replacements, %0d entries listed",
+               length, cycle, model.report_count[0], model.report_count[1], replacements(busy), s.table_count.size());
+      wait_cycles(rng.range(20, 200));
+    end
+    if (replacements(busy) == 0) fail($sformatf("testbench: the table of queue %0d saw no replacement", busy));
+
+    // A second queue, dequeued every cycle from its take-in on, beside the full table
+    steady = new_queue();
+    queue_flows(steady_flows);
+    backlog = rng.range(40, 120);
+    $display("occ_tb: sustained_slot: queue %0d with %0d flows and %0d packets, an enqueue and a dequeue every cycle",
+             steady, steady_flows.size(), backlog);
+    prefill(steady, steady_flows, backlog, 1, 511);
+    set_flag(steady);
+    length = rng.range(2000, 4000);
+    for (int i = 0; i < length; i++) queue_cycle(steady, steady_flows, 0);
+    $display("occ_tb: sustained_slot: %0d cycles to cycle %0d, reports %0d/%0d", length, cycle, model.report_count[0],
+             model.report_count[1]);
+    wait_quiet(100);
+    wait_walks(2000);
+
+    // Figures from the status registers
+    status_counters(taken_after, descriptors_reg, walk_reg, probes_reg);
+    $display("occ_tb: EVENTS_TAKEN grew by %0d, %0d events offered", taken_after - taken_before,
+             events_offered - offered_before);
+    if (taken_after - taken_before != events_offered - offered_before) fail("EVENTS_TAKEN differs from the events offered");
+    $display("occ_tb: DESCRIPTORS %0d (%0d processed by the rules), WALK_CYCLES %0d, PROBES %0d",
+             descriptors_reg, model.descriptors, walk_reg, probes_reg);
+    if (descriptors_reg < model.descriptors || descriptors_reg > model.descriptors + model.rewalk_reads)
+      fail("DESCRIPTORS differs from the descriptor responses processed");
+
+    // Drain both queues, so that both full tables end with their final reports
+    $display("occ_tb: sustained_slot: draining both queues");
+    traffic_queues.delete();
+    traffic_queues.push_back(busy);
+    traffic_queues.push_back(steady);
+    drain_everything(6000);
+    read_losses(rows_lost, top_lost, probes_lost, reports_dropped, cng_dropped);
+    $display("occ_tb: lost updates %0d (rows), %0d (top), probes lost %0d, reports dropped %0d, flags dropped %0d",
+             rows_lost, top_lost, probes_lost, reports_dropped, cng_dropped);
+    if (rows_lost != 0 || top_lost != 0 || probes_lost != 0 || reports_dropped != 0 || cng_dropped != 0)
+      fail("updates, probes, reports or flags were lost");
+    check_row_updates();
+    check_latency(latency, difference);
+  endtask
+
+  //--------------------------------------------------------------------------
   // resets: each reset alone and both, at the minimum length
 
   // Assert at a random point of a ring cycle and hold for exactly the minimum of 4 ring cycles
@@ -3482,6 +3599,7 @@
       "walk_races": run_walk_races();
       "standing_flow": run_standing_flow();
       "fast_dequeue": run_fast_dequeue();
+      "sustained_slot": run_sustained_slot();
       default: fail($sformatf("no run named %s", test));
     endcase
     finish_run();
