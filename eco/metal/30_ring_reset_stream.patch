diff -ruN a/tb/occ_tb.sv b/tb/occ_tb.sv
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -544,11 +544,15 @@
 
   ring_master ring;
 
+  // Words of a ring_reset_stream case take the place of the master's while it runs
+  bit stream_on = 1'b0;
+
   always @(negedge ring_clk) begin
     bit valid;
     bit [15:0] data;
     if (ring != null) begin
       ring.clock(ring_out_valid, ring_out_data, valid, data);
+      if (stream_on) stream_step(valid, data);
       ring_in_valid = valid;
       ring_in_data = data;
       -> ring.tick;
@@ -3159,6 +3163,206 @@
     test_mode = 1'b0;
     wait_ready();
     check_defaults();
+
+    // The ring reset of this block in a stream of frames belongs to this run, since the limits allow 12 runs
+    $display("occ_tb: resets: a ring reset at each word of a streamed frame");
+    cycle_limit = cycle_limit + 60000;
+    for (int assert_word = 0; assert_word <= 4; assert_word++)
+      for (int release_word = 0; release_word <= 5; release_word++) ring_reset_in_stream(assert_word, release_word);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // ring_reset_stream: a ring reset at each word of a frame and while idle, with frames streaming through it
+
+  typedef struct {
+    bit valid;
+    bit [15:0] data;
+    bit reset_n;
+    bit [15:0] out_data;
+  } stream_word_t;
+
+  // The words of a case, one a ring cycle, with the ring_rst_n level set before each, and the output expected at
+  // each falling edge
+  stream_word_t stream_in [$];
+  bit stream_expect_valid [$];
+  bit [15:0] stream_expect_data [$];
+  int stream_position = 0;
+  int stream_mismatches = 0;
+
+  // Report the first mismatch of a case and count the others
+  function automatic void stream_step(output bit valid, output bit [15:0] data);
+    int i = stream_position;
+    string text = "";
+    if ($isunknown(ring_out_valid)) text = "ring_out_valid unknown";
+    else if (ring_out_valid !== stream_expect_valid[i])
+      text = $sformatf("ring_out_valid %b with data %h, expected %b", ring_out_valid, ring_out_data, stream_expect_valid[i]);
+    else if (ring_out_valid && ring_out_data !== stream_expect_data[i])
+      text = $sformatf("ring_out_data %h, expected %h", ring_out_data, stream_expect_data[i]);
+    if (text != "") begin
+      if (stream_mismatches == 0) fail($sformatf("ring_out at stream word %0d: %s", i, text));
+      stream_mismatches++;
+    end
+    ring_rst_n = stream_in[i].reset_n;
+    valid = stream_in[i].valid;
+    data = stream_in[i].data;
+    stream_position++;
+    if (stream_position == stream_in.size()) stream_on = 1'b0;
+  endfunction
+
+  function automatic void stream_word(bit valid, bit [15:0] data, bit [15:0] out_data);
+    stream_in.push_back('{valid: valid, data: valid ? data : 16'(noise.next()), reset_n: 1'b1, out_data: out_data});
+  endfunction
+
+  // A frame for the instance's own node leaves with the reply given; one for a later node leaves as sent
+  function automatic void stream_frame(int hop, bit write, bit [7:0] address, bit [15:0] data,
+                                       bit [15:0] reply_word = 16'h0000, bit [15:0] read_word = 16'h0000,
+                                       bit [15:0] expected_reply = 16'h0000, bit [15:0] expected_read = 16'h0000);
+    bit own = hop < RING_NODES;
+    stream_word(1'b1, {write, 7'(hop), address}, {write, 7'(hop - RING_NODES), address});
+    stream_word(1'b1, data, data);
+    stream_word(1'b1, own ? 16'h0000 : reply_word, own ? expected_reply : reply_word);
+    stream_word(1'b1, own ? 16'h0000 : read_word, own ? expected_read : read_word);
+  endfunction
+
+  // A frame for a later instance whose data and reply words read as writes to this instance's nodes
+  function automatic void stream_passing_frame();
+    int hop = rng.range(RING_NODES, HOP_MODULUS - 1);
+    case (rng.range(0, 2))
+      0: stream_frame(hop, 1'b1, REG_THRESHOLD, {1'b1, 7'd0, REG_SENSOR_CTRL}, 16'h00C3, {1'b1, 7'd0, REG_THRESHOLD});
+      1: stream_frame(hop, 1'b0, REG_ID, {1'b1, 7'd0, REG_THRESHOLD}, 16'hBAD0, {1'b1, 7'd2, ROW_SEED + 8'd5});
+      default: stream_frame(hop, 1'b1, ROW_SEED + 8'd5, {1'b1, 7'd3, ROW_SEED + 8'd5}, 16'hBAD1,
+                            {1'b1, 7'd0, REG_SENSOR_CTRL});
+    endcase
+  endfunction
+
+  // Writes to the instance's own nodes, which must be dropped
+  function automatic void stream_dropped_frame(int index);
+    case (index % 3)
+      0: stream_frame(0, 1'b1, REG_THRESHOLD, 16'hBAD2);
+      1: stream_frame(0, 1'b1, REG_SENSOR_CTRL, 16'h00C5);
+      default: stream_frame(3, 1'b1, ROW_SEED + 8'd5, 16'hBAD3);
+    endcase
+  endfunction
+
+  // Expect each word at ring_out 5 ring cycles after it was driven, if the top's node took it and no reset
+  // met it inside the instance. A node leaves reset 2 edges after ring_rst_n rises, and takes words again
+  // after an idle cycle at its input, at its last edge in reset or later.
+  function automatic void stream_expectation();
+    bit synced = 1'b1;
+    int count = stream_in.size();
+    stream_expect_valid.delete();
+    stream_expect_data.delete();
+    for (int i = 0; i < count; i++) begin
+      stream_expect_valid.push_back(1'b0);
+      stream_expect_data.push_back('0);
+    end
+    for (int i = 0; i < count; i++) begin
+      bit released = 1'b1;
+      bit taken;
+      for (int j = i - 2; j <= i; j++) if (j >= 0 && !stream_in[j].reset_n) released = 1'b0;
+      taken = released && synced && stream_in[i].valid;
+      synced = released ? synced | ~stream_in[i].valid : ~stream_in[i].valid;
+      for (int j = i + 1; j <= i + 4 && j < count; j++) if (!stream_in[j].reset_n) taken = 1'b0;
+      if (taken && i + RING_NODES < count) begin
+        stream_expect_valid[i + RING_NODES] = 1'b1;
+        stream_expect_data[i + RING_NODES] = stream_in[i].out_data;
+      end
+    end
+  endfunction
+
+  task automatic run_stream();
+    stream_expectation();
+    ring.judged = 1'b0;
+    stream_position = 0;
+    stream_mismatches = 0;
+    @(ring.tick);
+    stream_on = 1'b1;
+    while (stream_on) @(ring.tick);
+    ring.judged = 1'b1;
+    if (stream_mismatches > 1) fail($sformatf("ring_out differed at %0d words of the stream in all", stream_mismatches));
+  endtask
+
+  // Assert ring_rst_n as word assert_word of a frame is driven (4: an idle cycle), and release it so that the
+  // first edge out of reset takes word release_word of a frame. Release 4 has an idle cycle at the last edge
+  // in reset, and release 5 one earlier in the reset only. Frames keep coming through the reset and after it
+  // until the single idle cycle that the controller sends, and the frames after it must be served as after
+  // any ring reset.
+  task automatic ring_reset_in_stream(int assert_word, int release_word);
+    bit [15:0] threshold = 16'h3C00 | 16'(assert_word * 8 + release_word);
+    bit [15:0] seed = 16'h5A00 | 16'(assert_word * 8 + release_word);
+    int asserted;
+    int released;
+    int index = 0;
+    string assert_name = assert_word == 4 ? "an idle cycle" : $sformatf("word %0d of a frame", assert_word);
+    string release_name = release_word == 4 ? "an idle cycle at the last edge in reset" :
+                          release_word == 5 ? "an idle cycle earlier in the reset" :
+                          $sformatf("word %0d of a frame", release_word);
+    $display("occ_tb: ring_reset_stream: asserted at %s, released at %s", assert_name, release_name);
+
+    // Set values that the dropped frames would change
+    map_add(0, 1'b1, REG_THRESHOLD, threshold);
+    map_add(0, 1'b1, REG_SENSOR_CTRL, 16'h005A);
+    map_add(4, 1'b1, ROW_SEED + 8'd5, seed);
+    map_pass("before the ring reset in a stream");
+
+    // Lead in, and the word at which the reset asserts
+    stream_in.delete();
+    repeat (3) stream_passing_frame();
+    asserted = stream_in.size() + (assert_word == 4 ? 0 : assert_word);
+    if (assert_word == 4) stream_word(1'b0, '0, '0);
+    else stream_passing_frame();
+
+    // Frames through the reset until the release, held for 4 ring cycles or more. The nodes leave reset at
+    // the second edge after ring_rst_n rises, so the release comes 2 words ahead of the word chosen.
+    if (release_word == 4) begin
+      while (stream_in.size() < asserted + 5) stream_dropped_frame(index++);
+      released = stream_in.size() - 1;
+      stream_word(1'b0, '0, '0);
+    end else begin
+      if (release_word == 5) begin
+        stream_word(1'b0, '0, '0);
+        stream_dropped_frame(index++);
+        stream_dropped_frame(index++);
+        released = stream_in.size() - 3;
+      end else begin
+        while (stream_in.size() < asserted + 6) stream_dropped_frame(index++);
+        released = stream_in.size() + release_word - 2;
+      end
+      repeat (3) begin
+        stream_dropped_frame(index++);
+        stream_passing_frame();
+      end
+      stream_word(1'b0, '0, '0);
+    end
+    for (int i = asserted; i < released; i++) stream_in[i].reset_n = 1'b0;
+
+    // Frames after the idle cycle: the read-data registers start cleared with code 5, and the sensor's control
+    // is reset
+    stream_frame(0, 1'b0, REG_SENSOR, 16'h0001, 16'h0000, 16'h0000, 16'hD000, 16'h0000);
+    stream_frame(0, 1'b0, REG_SENSOR_CTRL, 16'h0002, 16'h0000, 16'h0000, 16'h8000 | 16'(REG_SENSOR),
+                 sensor_readout(8'h00));
+    stream_frame(0, 1'b0, REG_ID, 16'h0003, 16'h0000, 16'h0000, 16'h8000 | 16'(REG_SENSOR_CTRL), 16'h0000);
+    repeat (8) stream_word(1'b0, '0, '0);
+    run_stream();
+
+    // Every node was reset, and the top's node has served the frames above since
+    foreach (ring.node_fresh[hop]) ring.node_fresh[hop] = hop != 0;
+
+    // Nothing that was dropped took effect, and the ring-domain register is back at its reset value
+    map_add(0, 1'b0, REG_THRESHOLD, threshold);
+    map_add(0, 1'b0, REG_SENSOR_CTRL, 16'h0000);
+    map_add(0, 1'b0, REG_CONTROL, 16'h0000);
+    map_add(4, 1'b0, ROW_SEED + 8'd5, seed);
+    map_add(2, 1'b0, ROW_SEED + 8'd5, 16'h0000);
+    map_pass("after the ring reset in a stream");
+  endtask
+
+  task automatic run_ring_reset_stream();
+    cycle_limit = 60000;
+    power_up();
+    check_identity();
+    for (int assert_word = 0; assert_word <= 4; assert_word++)
+      for (int release_word = 0; release_word <= 5; release_word++) ring_reset_in_stream(assert_word, release_word);
   endtask
 
   //--------------------------------------------------------------------------
@@ -3185,6 +3389,7 @@
       "walk_turnover": run_walk_turnover();
       "seed_change": run_seed_change();
       "resets": run_resets();
+      "ring_reset_stream": run_ring_reset_stream();
       "contention": run_contention();
       "drain": run_drain();
       "walk_races": run_walk_races();
diff -ruN a/tb/sketch_row_tb.sv b/tb/sketch_row_tb.sv
--- a/tb/sketch_row_tb.sv
+++ b/tb/sketch_row_tb.sv
@@ -376,6 +376,16 @@
   int ring_wake = 0;
   realtime ring_released = 0.0;
 
+  // The node leaves reset at the second edge after ring_rst_n rises, and takes words again once it has
+  // seen an idle cycle at its input, at its last edge in reset or later
+  bit [2:0] reset_history = '1;
+  bit node_synced = 1'b1;
+
+  // A stream keeps sending through a ring reset, with the ring_rst_n level given for each word
+  bit ring_streaming = 1'b0;
+  bit stream_levels [$];
+  int stream_mismatches = 0;
+
   typedef struct {
     int code;
     bit [7:0] address;
@@ -533,11 +543,13 @@
     ring_word_t w;
     ring_cycle++;
 
-    // Judge the word that the node took at the last edge
+    // Judge the word that the node took at the last edge. A stream reports its first mismatch only.
     if (ring_judged) begin
       if ($isunknown(ring_out_valid)) fail("unknown ring_out_valid");
       if (ring_out_valid !== ring_expect_valid) begin
-        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect_valid));
+        if (!ring_streaming || stream_mismatches == 0)
+          fail($sformatf("ring_out_valid %b with data %h, expected %b", ring_out_valid, ring_out_data, ring_expect_valid));
+        if (ring_streaming) stream_mismatches++;
       end else if (ring_expect_valid) begin
         case (ring_expect_kind)
           WORD_REPLY: reply_w2 = ring_out_data;
@@ -549,11 +561,12 @@
     end
 
     // Apply a change of the ring reset. The first frame may be driven at the second edge after a release.
+    if (ring_streaming && stream_levels.size() > 0 && ring_sends.size() > 0) ring_reset_level = stream_levels.pop_front();
     if (ring_rst_n !== ring_reset_level) begin
       ring_rst_n = ring_reset_level;
       if (!ring_reset_level) begin
         ring_down = 1'b1;
-        ring_sends.delete();
+        if (!ring_streaming) ring_sends.delete();
         word_index = 0;
       end else begin
         ring_released = $realtime;
@@ -572,7 +585,7 @@
     end
 
     // Drive the next word
-    if (ring_sends.size() > 0 && !ring_down) begin
+    if (ring_sends.size() > 0 && (!ring_down || ring_streaming)) begin
       w = ring_sends.pop_front();
     end else begin
       w.valid = 1'b0;
@@ -580,7 +593,9 @@
     end
     ring_in_valid = w.valid;
     ring_in_data = w.data;
-    ring_expect_valid = w.valid && !ring_down;
+    reset_history = {reset_history[1:0], ring_rst_n === 1'b1};
+    ring_expect_valid = w.valid && &reset_history && node_synced;
+    node_synced = &reset_history ? node_synced | ~w.valid : ~w.valid;
     ring_expect_data = w.data;
     ring_expect_kind = WORD_PASSED;
     if (ring_expect_valid && word_index == 0) begin
@@ -1493,6 +1508,115 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // ring_reset_stream: a ring reset at each word of a frame and while idle, with frames streaming through it
+
+  // Words and ring_rst_n levels of one stream
+  ring_word_t stream_words [$];
+
+  function automatic void stream_word(bit valid, bit [15:0] data);
+    stream_words.push_back('{valid: valid, data: valid ? data : 16'(noise.next())});
+  endfunction
+
+  function automatic void stream_frame(bit [15:0] header, bit [15:0] data, bit [15:0] reply_data, bit [15:0] read_data);
+    stream_word(1'b1, header);
+    stream_word(1'b1, data);
+    stream_word(1'b1, reply_data);
+    stream_word(1'b1, read_data);
+  endfunction
+
+  // A frame for a later node whose data and reply words read as seed writes to this node
+  function automatic void stream_passing_frame();
+    stream_frame(ring_header(rng.chance(50), rng.range(1, HOPS - 1), 8'(rng.next())),
+                 ring_header(1'b1, 0, REG_SEED + 8'd5), 16'hBAD4, ring_header(1'b1, 0, REG_SEED + 8'd6));
+  endfunction
+
+  // A seed write to this node, which must be dropped
+  function automatic void stream_dropped_frame(int index);
+    stream_frame(ring_header(1'b1, 0, REG_SEED + 8'(5 + index % 2)), 16'hBAD5, 16'h0000, 16'h0000);
+  endfunction
+
+  // Assert ring_rst_n as word assert_word of a frame is driven (4: an idle cycle), and release it so that the
+  // first edge out of reset takes word release_word of a frame. Release 4 has an idle cycle at the last edge
+  // in reset, and release 5 one earlier in the reset only. Frames keep coming until the single idle cycle
+  // that the controller sends, and the frame right after it must be served as after any ring reset.
+  task automatic ring_reset_in_stream(int assert_word, int release_word);
+    int asserted;
+    int released;
+    int index = 0;
+    string assert_name = assert_word == 4 ? "an idle cycle" : $sformatf("word %0d of a frame", assert_word);
+    string release_name = release_word == 4 ? "an idle cycle at the last edge in reset" :
+                          release_word == 5 ? "an idle cycle earlier in the reset" :
+                          $sformatf("word %0d of a frame", release_word);
+    $display("sketch_row_tb: ring_reset_stream: asserted at %s, released at %s", assert_name, release_name);
+
+    // Set the seeds that the dropped frames would change
+    ring_write(REG_SEED + 8'd5, 16'h5A00 | 16'(assert_word * 8 + release_word));
+    ring_write(REG_SEED + 8'd6, 16'hA500 | 16'(assert_word * 8 + release_word));
+    ring_settle();
+
+    // Lead in, and the word at which the reset asserts
+    stream_words.delete();
+    stream_levels.delete();
+    repeat (3) stream_passing_frame();
+    asserted = stream_words.size() + (assert_word == 4 ? 0 : assert_word);
+    if (assert_word == 4) stream_word(1'b0, '0);
+    else stream_passing_frame();
+
+    // Frames through the reset until the release, held for 4 ring cycles or more. The node leaves reset at
+    // the second edge after ring_rst_n rises, so the release comes 2 words ahead of the word chosen.
+    if (release_word == 4) begin
+      while (stream_words.size() < asserted + 5) stream_dropped_frame(index++);
+      released = stream_words.size() - 1;
+      stream_word(1'b0, '0);
+    end else begin
+      if (release_word == 5) begin
+        stream_word(1'b0, '0);
+        stream_dropped_frame(index++);
+        stream_dropped_frame(index++);
+        released = stream_words.size() - 3;
+      end else begin
+        while (stream_words.size() < asserted + 6) stream_dropped_frame(index++);
+        released = stream_words.size() + release_word - 2;
+      end
+      repeat (3) begin
+        stream_dropped_frame(index++);
+        stream_passing_frame();
+      end
+      stream_word(1'b0, '0);
+    end
+
+    // The frame after the idle cycle finds the read-data register cleared, or is refused while the row's
+    // ready state crosses
+    stream_frame(ring_header(1'b0, 0, REG_ID), 16'(rng.next()), 16'h0000, 16'h0000);
+    repeat (2) stream_word(1'b0, '0);
+    foreach (stream_words[i]) stream_levels.push_back(i < asserted || i >= released);
+
+    // Send the stream
+    while (ring_sends.size() > 0) @(ring_tick);
+    stream_mismatches = 0;
+    ring_streaming = 1'b1;
+    foreach (stream_words[i]) ring_sends.push_back(stream_words[i]);
+    while (ring_sends.size() > 0) @(ring_tick);
+    @(ring_tick);
+    ring_streaming = 1'b0;
+    if (stream_mismatches > 1) fail($sformatf("ring_out differed at %0d words of the stream in all", stream_mismatches));
+
+    // The dropped writes changed no seed
+    ring_cycles(4);
+    ring_read(REG_SEED + 8'd5);
+    ring_read(REG_SEED + 8'd6);
+    ring_settle();
+  endtask
+
+  task automatic run_ring_reset_stream();
+    enable_level = 1'b0;
+    ring_cycles(2);
+    for (int assert_word = 0; assert_word <= 4; assert_word++)
+      for (int release_word = 0; release_word <= 5; release_word++) ring_reset_in_stream(assert_word, release_word);
+    show_codes();
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main
 
   initial begin
@@ -1506,7 +1630,7 @@
     $display("sketch_row_tb: run %s, seed %0d, core clock %0.3f ns, ring clock %0.1f ns", test, seed, core_period,
              ring_period);
     power_up();
-    if (test != "registers" && test != "ring_hops" && test != "refusals") program_seeds();
+    if (test != "registers" && test != "ring_hops" && test != "refusals" && test != "ring_reset_stream") program_seeds();
     case (test)
       "workload": run_workload();
       "full_table": run_full_table();
@@ -1519,6 +1643,7 @@
       "refusals": run_refusals();
       "seed_clear": run_seed_clear();
       "resets": run_resets();
+      "ring_reset_stream": run_ring_reset_stream();
       default: fail($sformatf("no run named %s", test));
     endcase
     wait_idle();
