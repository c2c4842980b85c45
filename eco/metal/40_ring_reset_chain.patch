diff -ruN a/tb/ring_reset_chain_tb.sv b/tb/ring_reset_chain_tb.sv
--- a/tb/ring_reset_chain_tb.sv
+++ b/tb/ring_reset_chain_tb.sv
@@ -0,0 +1,1012 @@
+// Chained register ring testbench, ring reset of one instance
+
+module ring_reset_chain_tb #(
+  parameter int INSTANCES = 16
+);
+
+  localparam int ROWS = 4;
+  localparam int NODES_PER_INSTANCE = ROWS + 1;
+  localparam int NODES = INSTANCES * NODES_PER_INSTANCE;
+  localparam int HOPS = 128;
+  localparam int SEEDS = 69;
+  localparam int RESET_INSTANCE = 1;
+  localparam int CODE_INSTANCE = INSTANCES - 1;
+  localparam int PRINT_LIMIT = 8;
+
+  // Headers to one node stay this many ring cycles apart, which keeps every access clear of code 2
+  localparam int SPACING = 8;
+
+  // Ring addresses
+  localparam logic [7:0] ADDRESS_ID = 8'h00;
+  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
+  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
+  localparam logic [7:0] ADDRESS_TOP_STATUS = 8'h03;
+  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;
+  localparam logic [7:0] ADDRESS_COUNTERS_LAST = 8'h21;
+  localparam logic [7:0] ADDRESS_SENSOR = 8'h22;
+  localparam logic [7:0] ADDRESS_SENSOR_CTRL = 8'h23;
+  localparam logic [7:0] ADDRESS_TOP_UNLISTED = 8'h0F;
+  localparam logic [7:0] ADDRESS_ROW_STATUS = 8'h01;
+  localparam logic [7:0] ADDRESS_ROW_COUNTERS = 8'h02;
+  localparam logic [7:0] ADDRESS_ROW_COUNTERS_LAST = 8'h05;
+  localparam logic [7:0] ADDRESS_ROW_UNLISTED = 8'h7F;
+  localparam logic [7:0] ADDRESS_SEED = 8'h80;
+  localparam logic [7:0] ADDRESS_SEED_LAST = ADDRESS_SEED + 8'(SEEDS - 1);
+
+  localparam logic [2:0] CODE_OK = 3'd0;
+  localparam logic [2:0] CODE_CORE_BUSY = 3'd1;
+  localparam logic [2:0] CODE_CROSSING = 3'd2;
+  localparam logic [2:0] CODE_NO_REGISTER = 3'd3;
+  localparam logic [2:0] CODE_SEED_LOCKED = 3'd4;
+  localparam logic [2:0] CODE_RING_RESET = 3'd5;
+
+  // Clocks and resets
+  logic core_clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic core_rst_n [INSTANCES];
+  logic ring_rst_n [INSTANCES];
+
+  initial forever #0.4 core_clk = ~core_clk;
+
+  initial begin
+    #1.3;
+    forever #5.0 ring_clk = ~ring_clk;
+  end
+
+  // Chain links: link k enters instance k, link INSTANCES leaves the chain
+  logic [INSTANCES:0]       link_valid;
+  logic [INSTANCES:0][15:0] link_data;
+
+  logic        controller_valid = 1'b0;
+  logic [15:0] controller_data = '0;
+
+  assign link_valid[0] = controller_valid;
+  assign link_data[0] = controller_data;
+
+  // Each node's ring ports, its reset and its core register bus; the tops' ring-local writes
+  wire        tap_reset_n [NODES];
+  wire        tap_in_valid [NODES];
+  wire [15:0] tap_in_data [NODES];
+  wire        tap_out_valid [NODES];
+  wire [15:0] tap_out_data [NODES];
+  wire        tap_bus_valid [NODES];
+  wire        tap_bus_write [NODES];
+  wire [11:0] tap_bus_address [NODES];
+  wire [15:0] tap_bus_data [NODES];
+  wire        tap_local_write [INSTANCES];
+  wire [11:0] tap_local_address [INSTANCES];
+  wire [15:0] tap_local_data [INSTANCES];
+
+`define RING_TAP(NODE, PATH) \
+  assign tap_reset_n[NODE] = PATH.u_ring_node.ring_reset_n; \
+  assign tap_in_valid[NODE] = PATH.u_ring_node.ring_in_valid; \
+  assign tap_in_data[NODE] = PATH.u_ring_node.ring_in_data; \
+  assign tap_out_valid[NODE] = PATH.u_ring_node.ring_out_valid; \
+  assign tap_out_data[NODE] = PATH.u_ring_node.ring_out_data; \
+  assign tap_bus_valid[NODE] = PATH.u_ring_target.reg_valid; \
+  assign tap_bus_write[NODE] = PATH.u_ring_target.reg_write; \
+  assign tap_bus_address[NODE] = PATH.u_ring_target.reg_addr; \
+  assign tap_bus_data[NODE] = PATH.u_ring_target.reg_wdata;
+
+  // Instances, core side held idle
+  for (genvar k = 0; k < INSTANCES; k++) begin : g_block
+    logic        lnk_req_valid;
+    logic        lnk_req_head;
+    logic [14:0] lnk_req_addr;
+    logic        rpt_valid;
+    logic [1:0]  rpt_kind;
+    logic [11:0] rpt_queue;
+    logic [63:0] rpt_key;
+    logic [15:0] rpt_count;
+    logic [6:0]  rpt_age;
+    logic [9:0]  scan_out;
+
+    occupancy_sampler u_block (
+      .enq_valid      (1'b0),
+      .enq_queue      (12'd0),
+      .enq_key        (64'd0),
+      .enq_len        (9'd0),
+      .deq_valid      (1'b0),
+      .deq_queue      (12'd0),
+      .deq_key        (64'd0),
+      .deq_len        (9'd0),
+      .cng_valid      (1'b0),
+      .cng_set        (1'b0),
+      .cng_queue      (12'd0),
+      .core_clk       (core_clk),
+      .core_rst_n     (core_rst_n[k]),
+      .lnk_req_valid  (lnk_req_valid),
+      .lnk_req_head   (lnk_req_head),
+      .lnk_req_addr   (lnk_req_addr),
+      .lnk_rsp_valid  (1'b0),
+      .lnk_rsp_ptr    (15'd0),
+      .lnk_rsp_data   (64'd0),
+      .lnk_rsp_len    (9'd0),
+      .lnk_rsp_last   (1'b0),
+      .rpt_valid      (rpt_valid),
+      .rpt_kind       (rpt_kind),
+      .rpt_queue      (rpt_queue),
+      .rpt_key        (rpt_key),
+      .rpt_count      (rpt_count),
+      .rpt_age        (rpt_age),
+      .ring_clk       (ring_clk),
+      .ring_rst_n     (ring_rst_n[k]),
+      .ring_in_valid  (link_valid[k]),
+      .ring_in_data   (link_data[k]),
+      .ring_out_valid (link_valid[k + 1]),
+      .ring_out_data  (link_data[k + 1]),
+      .scan_en        (1'b0),
+      .test_mode      (1'b0),
+      .scan_in        (10'd0),
+      .scan_out       (scan_out)
+    );
+
+    `RING_TAP(NODES_PER_INSTANCE * k, u_block)
+    `RING_TAP(NODES_PER_INSTANCE * k + 1, u_block.u_row0.u_registers)
+    `RING_TAP(NODES_PER_INSTANCE * k + 2, u_block.u_row1.u_registers)
+    `RING_TAP(NODES_PER_INSTANCE * k + 3, u_block.u_row2.u_registers)
+    `RING_TAP(NODES_PER_INSTANCE * k + 4, u_block.u_row3.u_registers)
+
+    assign tap_local_write[k] = u_block.local_write;
+    assign tap_local_address[k] = u_block.local_addr;
+    assign tap_local_data[k] = u_block.local_wdata;
+  end
+
+`undef RING_TAP
+
+  //--------------------------------------------------------------------------
+  // Verdict
+
+  int  mismatches = 0;
+  int  printed [string];
+  bit  judging = 1'b0;
+  longint ring_cycle = 0;
+  event ring_tick;
+
+  // Print the first mismatches of each kind, so that one kind does not hide another
+  function automatic void mismatch(string kind, string text);
+    mismatches++;
+    if (!printed.exists(kind)) printed[kind] = 0;
+    if (printed[kind] < PRINT_LIMIT) $display("ring_reset_chain: MISMATCH (%s) at ring cycle %0d: %s", kind, ring_cycle, text);
+    if (printed[kind] == PRINT_LIMIT) $display("ring_reset_chain: further mismatches (%s) are counted only", kind);
+    printed[kind]++;
+  endfunction
+
+  function automatic bit is_top(int node);
+    return node % NODES_PER_INSTANCE == 0;
+  endfunction
+
+  function automatic int instance_of(int node);
+    return node / NODES_PER_INSTANCE;
+  endfunction
+
+  function automatic string node_name(int node);
+    if (is_top(node)) return $sformatf("instance %0d top (hop %0d)", instance_of(node), node);
+    return $sformatf("instance %0d row %0d (hop %0d)", instance_of(node), node % NODES_PER_INSTANCE - 1, node);
+  endfunction
+
+  // The core register bus carries ring address bit 7 on bit 8
+  function automatic logic [11:0] bus_address(logic [7:0] address);
+    return {3'b000, address[7], 1'b0, address[6:0]};
+  endfunction
+
+  //--------------------------------------------------------------------------
+  // Register model, with sampling disabled and the core idle
+
+  logic [15:0] threshold [INSTANCES];
+  logic        control [INSTANCES];
+  logic [7:0]  sensor_ctrl [INSTANCES];
+  logic [15:0] seed [INSTANCES * ROWS][SEEDS];
+
+  // Windows in which the core may refuse with code 1, and in which it must
+  longint busy_maybe_until [INSTANCES];
+  longint busy_sure_from [INSTANCES];
+  longint busy_sure_until [INSTANCES];
+
+  function automatic int row_index(int node);
+    return instance_of(node) * ROWS + node % NODES_PER_INSTANCE - 1;
+  endfunction
+
+  function automatic bit is_local(int node, logic [7:0] address);
+    return is_top(node) && (address == ADDRESS_SENSOR || address == ADDRESS_SENSOR_CTRL);
+  endfunction
+
+  function automatic logic [15:0] local_value(int node, logic [7:0] address);
+    logic [7:0] value = sensor_ctrl[instance_of(node)];
+    return address == ADDRESS_SENSOR ? {4'h0, value[3:0], ~value} : {8'h00, value};
+  endfunction
+
+  // Outcome of a core access as the node will record it
+  function automatic void core_outcome(int node, bit write, logic [7:0] address, output logic [2:0] code,
+                                       output logic [15:0] value);
+    int block = instance_of(node);
+    code = CODE_OK;
+    value = '0;
+    if (is_top(node)) begin
+      if (address == ADDRESS_ID) value = occ_pkg::TOP_ID;
+      else if (address == ADDRESS_CONTROL) value = {15'd0, control[block]};
+      else if (address == ADDRESS_THRESHOLD) value = threshold[block];
+      else if (address == ADDRESS_TOP_STATUS) value = 16'h0001;
+      else if (address >= ADDRESS_COUNTERS && address <= ADDRESS_COUNTERS_LAST) value = '0;
+      else code = CODE_NO_REGISTER;
+    end else begin
+      if (address == ADDRESS_ID) value = occ_pkg::ROW_ID;
+      else if (address == ADDRESS_ROW_STATUS) value = 16'h0001;
+      else if (address >= ADDRESS_ROW_COUNTERS && address <= ADDRESS_ROW_COUNTERS_LAST) value = '0;
+      else if (address >= ADDRESS_SEED && address <= ADDRESS_SEED_LAST) begin
+        value = seed[row_index(node)][address - ADDRESS_SEED];
+        if (write && control[block]) code = CODE_SEED_LOCKED;
+      end else code = CODE_NO_REGISTER;
+    end
+  endfunction
+
+  // Apply a write that reached a register, as the core takes it
+  function automatic void core_write(int node, logic [11:0] address, logic [15:0] data);
+    int block = instance_of(node);
+    if (is_top(node)) begin
+      if (address == bus_address(ADDRESS_THRESHOLD)) threshold[block] = data;
+      if (address == bus_address(ADDRESS_CONTROL)) begin
+        // A clear starts as the enable rises, and core accesses may be refused while it runs
+        if (!control[block] && data[0]) busy_maybe_until[block] = ring_cycle + 60;
+        control[block] = data[0];
+      end
+    end else if (address >= 12'h100 && address < 12'h100 + 12'(SEEDS) && !control[block]) begin
+      seed[row_index(node)][address - 12'h100] = data;
+    end
+  endfunction
+
+  //--------------------------------------------------------------------------
+  // Writes that nodes have taken and that must reach, or may reach, a register
+
+  localparam int PENDING = 4;
+
+  int          pending_count [NODES];
+  logic [11:0] pending_address [NODES][PENDING];
+  logic [15:0] pending_data [NODES][PENDING];
+  bit          pending_local [NODES][PENDING];
+  bit          pending_optional [NODES][PENDING];
+  longint      pending_deadline [NODES][PENDING];
+
+  function automatic void pending_push(int node, bit local_write, logic [11:0] address, logic [15:0] data);
+    int i = pending_count[node];
+    if (i == PENDING) begin
+      mismatch("write", $sformatf("%s has more than %0d writes waiting", node_name(node), PENDING));
+      return;
+    end
+    pending_address[node][i] = address;
+    pending_data[node][i] = data;
+    pending_local[node][i] = local_write;
+    pending_optional[node][i] = 1'b0;
+    pending_deadline[node][i] = ring_cycle + 10;
+    pending_count[node]++;
+  endfunction
+
+  function automatic void pending_remove(int node, int index);
+    for (int i = index; i + 1 < pending_count[node]; i++) begin
+      pending_address[node][i] = pending_address[node][i + 1];
+      pending_data[node][i] = pending_data[node][i + 1];
+      pending_local[node][i] = pending_local[node][i + 1];
+      pending_optional[node][i] = pending_optional[node][i + 1];
+      pending_deadline[node][i] = pending_deadline[node][i + 1];
+    end
+    pending_count[node]--;
+  endfunction
+
+  // A write must match the node's oldest waiting one; writes cut by a ring reset may be skipped
+  function automatic bit pending_match(int node, bit local_write, logic [11:0] address, logic [15:0] data);
+    for (int i = 0; i < pending_count[node]; i++) begin
+      if (pending_local[node][i] == local_write && pending_address[node][i] == address && pending_data[node][i] == data) begin
+        for (int j = 0; j <= i; j++) pending_remove(node, 0);
+        return 1'b1;
+      end
+      if (!pending_optional[node][i]) return 1'b0;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void pending_expire(int node);
+    for (int i = 0; i < pending_count[node]; i++) begin
+      if (ring_cycle > pending_deadline[node][i]) begin
+        if (!pending_optional[node][i])
+          mismatch("write", $sformatf("%s took a write of bus address %h with %h that never reached its register",
+                             node_name(node), pending_address[node][i], pending_data[node][i]));
+        pending_remove(node, i);
+        i--;
+      end
+    end
+  endfunction
+
+  // Watch every core register write and every ring-local write
+  always @(posedge core_clk) begin
+    if (judging) begin
+      for (int node = 0; node < NODES; node++) begin
+        if (tap_bus_valid[node] === 1'b1 && tap_bus_write[node] === 1'b1) begin
+          if (!pending_match(node, 1'b0, tap_bus_address[node], tap_bus_data[node]))
+            mismatch("passing", $sformatf("%s wrote bus address %h with %h from a passing word, which no frame taken by it carried",
+                               node_name(node), tap_bus_address[node], tap_bus_data[node]));
+          core_write(node, tap_bus_address[node], tap_bus_data[node]);
+        end
+      end
+    end
+  end
+
+  always @(posedge ring_clk) begin
+    for (int block = 0; block < INSTANCES; block++) begin
+      automatic int node = block * NODES_PER_INSTANCE;
+      if (tap_reset_n[node] !== 1'b1) begin
+        sensor_ctrl[block] = '0;
+      end else if (judging && tap_local_write[block] === 1'b1) begin
+        if (!pending_match(node, 1'b1, tap_local_address[block], tap_local_data[block]))
+          mismatch("passing", $sformatf("%s wrote ring-local address %h with %h from a passing word, which no frame taken by it carried",
+                             node_name(node), tap_local_address[block], tap_local_data[block]));
+        if (tap_local_address[block] == bus_address(ADDRESS_SENSOR_CTRL)) sensor_ctrl[block] = tap_local_data[block][7:0];
+      end
+    end
+  end
+
+  //--------------------------------------------------------------------------
+  // Node model: what each node must send after each ring edge, from the words at its input
+
+  localparam int KIND_WORD = 0;
+  localparam int KIND_REPLY = 1;
+  localparam int KIND_READ_DATA = 2;
+
+  localparam int REASON_NONE = 0;
+  localparam int REASON_RESET = 1;
+  localparam int REASON_UNSYNCED = 2;
+  localparam int REASON_IDLE = 3;
+
+  bit          node_synced [NODES];
+  bit          node_was_reset [NODES];
+  int          node_count [NODES];
+  bit          node_addressed [NODES];
+  bit          node_write [NODES];
+  logic [7:0]  node_address [NODES];
+  logic [15:0] node_data [NODES];
+  logic [2:0]  node_code [NODES];
+  logic [7:0]  node_read_address [NODES];
+  logic [15:0] node_read_data [NODES];
+  longint      node_core_header [NODES];
+  longint      node_released [NODES];
+
+  // Expected output: the word, or for a reply the codes allowed and the read data that follows
+  bit          expect_valid [NODES];
+  logic [15:0] expect_data [NODES];
+  int          expect_kind [NODES];
+  int          expect_reason [NODES];
+  logic        judged_valid [NODES];
+  longint      reply_header [NODES];
+  bit          reply_serve [NODES];
+  bit          reply_busy [NODES];
+  bit          reply_crossing [NODES];
+  logic [15:0] reply_read_data [NODES];
+
+  // Edges of the scenario's reset and of the reset instance's resynchronisation
+  longint resynced_edge = -1;
+  longint reset_asserted_edge = -1;
+
+  function automatic void clear_node(int node);
+    node_count[node] = 0;
+    node_addressed[node] = 1'b0;
+    node_code[node] = CODE_RING_RESET;
+    node_read_address[node] = '0;
+    node_read_data[node] = '0;
+    node_core_header[node] = -100;
+    for (int i = 0; i < pending_count[node]; i++) pending_optional[node][i] = 1'b1;
+  endfunction
+
+  // Decide the reply of an addressed frame as its reply word passes
+  function automatic void open_reply(int node);
+    int block = instance_of(node);
+    longint header = ring_cycle - 2;
+    bit busy_sure = ring_cycle >= busy_sure_from[block] && ring_cycle < busy_sure_until[block];
+    bit busy_maybe = ring_cycle < busy_maybe_until[block] || ring_cycle < node_released[node] + 8;
+    expect_kind[node] = KIND_REPLY;
+    expect_data[node] = {1'b1, node_code[node], 4'h0, node_read_address[node]};
+    reply_read_data[node] = node_read_data[node];
+    reply_header[node] = header;
+    if (is_local(node, node_address[node])) begin
+      reply_serve[node] = 1'b1;
+      reply_busy[node] = 1'b0;
+      reply_crossing[node] = 1'b0;
+    end else begin
+      reply_serve[node] = !busy_sure;
+      reply_busy[node] = busy_sure || busy_maybe;
+      reply_crossing[node] = header - node_core_header[node] < 5;
+    end
+
+    // The write may reach its register before the reply word is judged
+    if (node_write[node] && reply_serve[node])
+      pending_push(node, is_local(node, node_address[node]), bus_address(node_address[node]), node_data[node]);
+  endfunction
+
+  // The reply word showed which choice the node made; a served frame starts its access, and a refused
+  // write must not reach its register
+  function automatic void close_reply(int node, logic [2:0] code);
+    logic [2:0] outcome;
+    logic [15:0] value;
+    if (code == CODE_CORE_BUSY || code == CODE_CROSSING) begin
+      if (node_write[node] && reply_serve[node]) begin
+        int last = pending_count[node] - 1;
+        if (last >= 0 && pending_address[node][last] == bus_address(node_address[node]) &&
+            pending_data[node][last] == node_data[node] && !pending_local[node][last])
+          pending_remove(node, last);
+        else
+          mismatch("write", $sformatf("%s refused a write of address %h with code %0d, yet the write reached its register",
+                             node_name(node), node_address[node], code));
+      end
+      return;
+    end
+    if (is_local(node, node_address[node])) begin
+      node_code[node] = CODE_OK;
+      if (!node_write[node]) begin
+        node_read_address[node] = node_address[node];
+        node_read_data[node] = local_value(node, node_address[node]);
+      end
+      return;
+    end
+    core_outcome(node, node_write[node], node_address[node], outcome, value);
+    node_core_header[node] = reply_header[node];
+    node_code[node] = outcome;
+    if (!node_write[node]) begin
+      node_read_address[node] = node_address[node];
+      node_read_data[node] = value;
+    end
+  endfunction
+
+  always @(posedge ring_clk) begin
+    for (int node = 0; node < NODES; node++) begin
+      automatic bit valid = tap_in_valid[node] === 1'b1;
+      automatic logic [15:0] data = tap_in_data[node];
+      bit taken;
+
+      // The valid flag comes from a register, so a reset that asserts between edges leaves it alone
+      if (judging && !$isunknown(judged_valid[node]) && tap_out_valid[node] !== judged_valid[node])
+        mismatch("valid", $sformatf("%s changed ring_out_valid from %b to %b between ring edges", node_name(node),
+                                    judged_valid[node], tap_out_valid[node]));
+      expect_valid[node] = 1'b0;
+      expect_kind[node] = KIND_WORD;
+      expect_reason[node] = REASON_NONE;
+      pending_expire(node);
+
+      // A node in reset clears, and is resynchronised if its input is idle at the last edge in reset
+      if (tap_reset_n[node] !== 1'b1) begin
+        clear_node(node);
+        node_synced[node] = !valid;
+        node_was_reset[node] = 1'b1;
+        expect_reason[node] = REASON_RESET;
+        if (node == RESET_INSTANCE * NODES_PER_INSTANCE) resynced_edge = valid ? -1 : ring_cycle;
+        continue;
+      end
+      if (node_was_reset[node]) node_released[node] = ring_cycle;
+      node_was_reset[node] = 1'b0;
+      taken = valid && node_synced[node];
+      expect_reason[node] = valid ? REASON_UNSYNCED : REASON_IDLE;
+      if (!node_synced[node] && !valid) begin
+        node_synced[node] = 1'b1;
+        if (node == RESET_INSTANCE * NODES_PER_INSTANCE) resynced_edge = ring_cycle;
+      end
+      if (!taken) begin
+        node_count[node] = 0;
+        continue;
+      end
+      expect_reason[node] = REASON_NONE;
+
+      expect_valid[node] = 1'b1;
+      expect_data[node] = data;
+      case (node_count[node])
+        0: begin
+          node_addressed[node] = data[14:8] == 7'd0;
+          node_write[node] = data[15];
+          node_address[node] = data[7:0];
+          expect_data[node] = {data[15], data[14:8] - 7'd1, data[7:0]};
+        end
+        1: node_data[node] = data;
+        2: if (node_addressed[node]) open_reply(node);
+        default: if (node_addressed[node]) begin
+          expect_kind[node] = KIND_READ_DATA;
+          expect_data[node] = reply_read_data[node];
+        end
+      endcase
+      node_count[node] = (node_count[node] + 1) % 4;
+    end
+  end
+
+  // Judge each node's output against the word expected of it
+  always @(negedge ring_clk) begin
+    if (judging) begin
+      for (int node = 0; node < NODES; node++) begin
+        automatic bit expected = expect_valid[node] && tap_reset_n[node] === 1'b1;
+        judged_valid[node] = tap_out_valid[node];
+        if ($isunknown(tap_out_valid[node])) begin
+          mismatch("reply", $sformatf("%s has an unknown ring_out_valid", node_name(node)));
+        end else if (tap_out_valid[node] && !expected) begin
+          if (expect_reason[node] == REASON_UNSYNCED)
+            mismatch("resync", $sformatf("%s took word %h before an idle cycle resynchronised it", node_name(node),
+                               tap_out_data[node]));
+          else if (expect_reason[node] == REASON_IDLE)
+            mismatch("resync", $sformatf("%s sent %h after an idle input", node_name(node), tap_out_data[node]));
+          else
+            mismatch("reset", $sformatf("%s sent %h while in reset", node_name(node), tap_out_data[node]));
+        end else if (!tap_out_valid[node] && expected) begin
+          mismatch("drop", $sformatf("%s dropped a word that it should have sent as %h", node_name(node), expect_data[node]));
+        end else if (expected) begin
+          case (expect_kind[node])
+            KIND_REPLY: begin
+              automatic logic [2:0] code = tap_out_data[node][14:12];
+              automatic bit allowed = (code == CODE_CORE_BUSY && reply_busy[node]) || (code == CODE_CROSSING && reply_crossing[node])
+                            || (code == expect_data[node][14:12] && reply_serve[node]);
+              if (!allowed || tap_out_data[node][15] !== 1'b1 || tap_out_data[node][11:0] !== expect_data[node][11:0])
+                mismatch("reply", $sformatf("%s replied %h to a %s of address %h, expected %h%s%s", node_name(node),
+                                   tap_out_data[node], node_write[node] ? "write" : "read", node_address[node],
+                                   expect_data[node], reply_busy[node] ? " or code 1" : "",
+                                   reply_crossing[node] ? " or code 2" : ""));
+              close_reply(node, code);
+            end
+            default: if (tap_out_data[node] !== expect_data[node])
+              mismatch("reply", $sformatf("%s sent %h, expected %h", node_name(node), tap_out_data[node], expect_data[node]));
+          endcase
+        end
+      end
+    end
+  end
+
+  //--------------------------------------------------------------------------
+  // Controller: sends jobs as frames back to back. When a frame does not come back whole, or a reply shows
+  // code 5, it stops, leaves one idle cycle and goes back: it sends again, in their first order, the
+  // earliest frame whose outcome it has not received and every frame that it sent after that one. A refused
+  // frame is sent again later.
+
+  typedef struct {
+    int          id;
+    int          hop;
+    bit          write;
+    logic [7:0]  address;
+    logic [15:0] data;
+    bit          back_to_back;
+    bit          refusal_ends;
+  } job_t;
+
+  typedef struct {
+    job_t        job;
+    longint      sent;
+    int          words;
+    bit          abandoned;
+    logic [3:0][15:0] back;
+  } flight_t;
+
+  job_t    new_jobs [$];
+  job_t    resend_jobs [$];
+  flight_t flights [$];
+  flight_t sent_log [$];
+  logic [15:0] frame_words [$];
+  int      job_count = 0;
+  int      idle_cycles = 0;
+  longint  last_header [NODES];
+  int      position_log [longint];
+
+  // Counts of the run and of the current scenario
+  int frames_sent = 0;
+  int frames_whole = 0;
+  int frames_lost = 0;
+  int frames_refused = 0;
+  int go_backs = 0;
+  int scenario_lost = 0;
+  int scenario_lost_before = 0;
+  int scenario_go_backs = 0;
+  int scenario_resent = 0;
+  int codes_after_first [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+  bit losses_allowed = 1'b0;
+
+  function automatic void add_job(int hop, bit write, logic [7:0] address, logic [15:0] data, bit back_to_back = 1'b0,
+                                  bit refusal_ends = 1'b0);
+    job_t job;
+    job.id = job_count++;
+    job.hop = hop;
+    job.write = write;
+    job.address = address;
+    job.data = data;
+    job.back_to_back = back_to_back;
+    job.refusal_ends = refusal_ends;
+    new_jobs.push_back(job);
+  endfunction
+
+  function automatic bit jobs_done();
+    return new_jobs.size() == 0 && resend_jobs.size() == 0 && flights.size() == 0 && frame_words.size() == 0;
+  endfunction
+
+  // Take the first job whose node is free, keeping each node's jobs in order and resent jobs first
+  function automatic bit next_job(output job_t job);
+    bit blocked [int];
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int i = 0; i < (pass == 0 ? resend_jobs.size() : new_jobs.size()) && i < 24; i++) begin
+        job_t candidate = pass == 0 ? resend_jobs[i] : new_jobs[i];
+        if (!blocked.exists(candidate.hop) &&
+            (candidate.back_to_back || ring_cycle >= last_header[candidate.hop] + SPACING)) begin
+          job = candidate;
+          if (pass == 0) resend_jobs.delete(i);
+          else new_jobs.delete(i);
+          return 1'b1;
+        end
+        blocked[candidate.hop] = 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // The frame before this one to the same node, whose outcome this one carries. Refused frames leave the
+  // log, since they start no access.
+  function automatic int outcome_carried(int index);
+    for (int i = index - 1; i >= 0; i--) if (sent_log[i].job.hop == sent_log[index].job.hop) return i;
+    return -1;
+  endfunction
+
+  // Send again every frame from the go-back point on, ahead of those still waiting to be sent again
+  function automatic void go_back(int from);
+    job_t again [$];
+    for (int i = from; i < sent_log.size(); i++) again.push_back(sent_log[i].job);
+    foreach (flights[i]) if (flights[i].sent >= sent_log[from].sent) flights[i].abandoned = 1'b1;
+    while (sent_log.size() > from) void'(sent_log.pop_back());
+    resend_jobs = {again, resend_jobs};
+    scenario_resent += again.size();
+    idle_cycles = 1;
+    go_backs++;
+    scenario_go_backs++;
+  endfunction
+
+  function automatic int log_index(longint sent);
+    for (int i = sent_log.size() - 1; i >= 0; i--) if (sent_log[i].sent == sent) return i;
+    return -1;
+  endfunction
+
+  // Follow the frame due back at the chain's end
+  function automatic void receive();
+    flight_t flight;
+    int word;
+    int index;
+    bit valid = link_valid[INSTANCES] === 1'b1;
+    if (flights.size() == 0 || ring_cycle < flights[0].sent + NODES) begin
+      if (valid) mismatch("controller", $sformatf("word %h left the chain where no frame was due", link_data[INSTANCES]));
+      return;
+    end
+    word = int'(ring_cycle - flights[0].sent - NODES);
+    if (valid) begin
+      flights[0].back[word] = link_data[INSTANCES];
+      flights[0].words++;
+    end
+    if (word < 3) return;
+    flight = flights.pop_front();
+
+    // Every frame that did not come back whole counts, also one that the controller has given up
+    if (flight.words != 4) begin
+      frames_lost++;
+      scenario_lost++;
+      if (flight.job.hop < RESET_INSTANCE * NODES_PER_INSTANCE) scenario_lost_before++;
+      if (!losses_allowed) mismatch("controller", $sformatf("frame to hop %0d was lost with no ring reset", flight.job.hop));
+      if (resynced_edge >= reset_asserted_edge && reset_asserted_edge >= 0 &&
+          flight.sent + RESET_INSTANCE * NODES_PER_INSTANCE > resynced_edge)
+        mismatch("controller", $sformatf("frame to hop %0d reached instance %0d after it had resynchronised, and was lost",
+                                         flight.job.hop, RESET_INSTANCE));
+    end
+    if (flight.abandoned) return;
+
+    index = log_index(flight.sent);
+    if (flight.words == 4) begin
+      logic [2:0] code = flight.back[2][14:12];
+      frames_whole++;
+      if (flight.back[2][15] !== 1'b1) mismatch("controller", $sformatf("frame to hop %0d came back untaken", flight.job.hop));
+      if (flight.job.hop >= NODES_PER_INSTANCE) codes_after_first[code]++;
+      if (code == CODE_CORE_BUSY || code == CODE_CROSSING) begin
+        frames_refused++;
+        sent_log.delete(index);
+        if (!flight.job.refusal_ends) resend_jobs.push_back(flight.job);
+      end else if (code == CODE_RING_RESET) begin
+        int carried = outcome_carried(index);
+        if (carried >= 0) go_back(carried);
+      end
+    end else begin
+      int carried = outcome_carried(index);
+      go_back(carried >= 0 ? carried : index);
+    end
+  endfunction
+
+  // Drive the ring at the falling edge
+  always @(negedge ring_clk) begin
+    job_t job;
+    ring_cycle++;
+    if (judging) receive();
+    if (frame_words.size() > 0) begin
+      position_log[ring_cycle] = 4 - frame_words.size();
+      controller_valid <= 1'b1;
+      controller_data <= frame_words.pop_front();
+    end else if (idle_cycles == 0 && next_job(job)) begin
+      flight_t flight;
+      flight.job = job;
+      flight.sent = ring_cycle;
+      flight.words = 0;
+      flight.abandoned = 1'b0;
+      flight.back = '0;
+      flights.push_back(flight);
+      sent_log.push_back(flight);
+      frames_sent++;
+      last_header[job.hop] = ring_cycle;
+      frame_words.push_back(job.data);
+      frame_words.push_back(16'h0000);
+      frame_words.push_back(16'h0000);
+      position_log[ring_cycle] = 0;
+      controller_valid <= 1'b1;
+      controller_data <= {job.write, 7'(job.hop), job.address};
+    end else begin
+      if (idle_cycles > 0) idle_cycles--;
+      position_log[ring_cycle] = -1;
+      controller_valid <= 1'b0;
+      controller_data <= 16'h0000;
+    end
+    -> ring_tick;
+  end
+
+  task automatic wait_jobs(string what, int limit);
+    int waited = 0;
+    while (!jobs_done() && waited < limit) begin
+      @(ring_tick);
+      waited++;
+    end
+    if (!jobs_done()) begin
+      mismatch("controller", $sformatf("%s: %0d jobs still open after %0d ring cycles", what,
+                                       new_jobs.size() + resend_jobs.size() + flights.size(), limit));
+      new_jobs.delete();
+      resend_jobs.delete();
+    end
+    repeat (4) @(ring_tick);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Jobs
+
+  logic [15:0] lookalike [4] = '{16'h8023, 16'h8002, 16'h81C4, 16'h8080};
+
+  // Data that reads as a write to a node if taken as a header: SENSOR_CTRL, THRESHOLD, SEED[68] one hop on,
+  // SEED[0]
+  function automatic logic [15:0] stream_data();
+    return $urandom_range(0, 2) != 0 ? lookalike[$urandom_range(0, 3)] : 16'($urandom);
+  endfunction
+
+  // A third of the jobs go to the reset instance, so that the controller goes back only a few frames for
+  // the code 5 of each of its nodes
+  function automatic void stream_job();
+    int hop = $urandom_range(0, 2) == 0 ? RESET_INSTANCE * NODES_PER_INSTANCE + $urandom_range(0, ROWS)
+                                        : $urandom_range(0, NODES - 1);
+    int pick = $urandom_range(0, 7);
+    logic [7:0] seeds [3] = '{ADDRESS_SEED, ADDRESS_SEED + 8'd1, ADDRESS_SEED_LAST};
+    if (is_top(hop)) begin
+      case (pick)
+        0, 1: add_job(hop, 1'b1, ADDRESS_THRESHOLD, stream_data());
+        2, 3: add_job(hop, 1'b1, ADDRESS_SENSOR_CTRL, stream_data());
+        4: add_job(hop, 1'b0, ADDRESS_THRESHOLD, stream_data());
+        5: add_job(hop, 1'b0, ADDRESS_SENSOR_CTRL, stream_data());
+        6: add_job(hop, 1'b0, ADDRESS_SENSOR, stream_data());
+        default: add_job(hop, 1'b0, ADDRESS_ID, stream_data());
+      endcase
+    end else begin
+      if (pick < 4) add_job(hop, 1'b1, seeds[pick % 3], stream_data());
+      else if (pick < 7) add_job(hop, 1'b0, seeds[pick % 3], stream_data());
+      else add_job(hop, 1'b0, ADDRESS_ROW_STATUS, stream_data());
+    end
+  endfunction
+
+  // Read back every register that the jobs write, and each node's last read with a closing ID read
+  task automatic read_back(string what);
+    for (int node = 0; node < NODES; node++) begin
+      if (is_top(node)) begin
+        add_job(node, 1'b0, ADDRESS_THRESHOLD, 16'h0000);
+        add_job(node, 1'b0, ADDRESS_SENSOR_CTRL, 16'h0000);
+        add_job(node, 1'b0, ADDRESS_CONTROL, 16'h0000);
+      end else begin
+        add_job(node, 1'b0, ADDRESS_SEED, 16'h0000);
+        add_job(node, 1'b0, ADDRESS_SEED + 8'd1, 16'h0000);
+        add_job(node, 1'b0, ADDRESS_SEED_LAST, 16'h0000);
+      end
+      add_job(node, 1'b0, ADDRESS_ID, 16'h0000);
+    end
+    wait_jobs(what, 40 * NODES);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Ring reset of one instance in a stream of frames
+
+  // Position within its frame of the word that the reset instance's top node takes at the coming edge,
+  // counted from the controller's log
+  function automatic int position_at(longint taken_at);
+    longint driven = taken_at - RESET_INSTANCE * NODES_PER_INSTANCE;
+    return position_log.exists(driven) ? position_log[driven] : -1;
+  endfunction
+
+  // Assert the reset so that the first word dropped at the instance is word assert_word of a frame, and release
+  // it after hold ring cycles or more so that the nodes' first edge out of reset takes word release_word
+  task automatic reset_in_stream(int assert_word, int release_word, int hold);
+    longint asserted;
+    longint released;
+    int lost_before = frames_lost;
+    int frames_before = frames_sent;
+    scenario_lost = 0;
+    scenario_lost_before = 0;
+    scenario_go_backs = 0;
+    scenario_resent = 0;
+    losses_allowed = 1'b1;
+    repeat ((hold + 4 * NODES) / 3 + 60) stream_job();
+
+    // The edge after the falling edge of ring cycle c is edge c
+    repeat (RESET_INSTANCE * NODES_PER_INSTANCE + 24) @(ring_tick);
+    while (position_at(ring_cycle) != assert_word) @(ring_tick);
+    #2.0;
+    ring_rst_n[RESET_INSTANCE] = 1'b0;
+    asserted = ring_cycle;
+    reset_asserted_edge = ring_cycle;
+    repeat (hold) @(ring_tick);
+    while (position_at(ring_cycle + 2) != release_word) @(ring_tick);
+    #2.0;
+    ring_rst_n[RESET_INSTANCE] = 1'b1;
+    released = ring_cycle + 2;
+    $display("ring_reset_chain: instance %0d reset at word %0d of a frame for %0d ring cycles, released at word %0d",
+             RESET_INSTANCE, assert_word, ring_cycle - asserted, release_word);
+
+    wait_jobs("recovery", 200 * NODES + 40 * hold);
+    losses_allowed = 1'b0;
+    if (resynced_edge < reset_asserted_edge)
+      mismatch("controller", $sformatf("instance %0d never resynchronised after its reset", RESET_INSTANCE));
+    $display("ring_reset_chain: %0d frames, %0d lost (%0d to nodes before instance %0d), %0d go-backs sent %0d frames again, resynchronised %0d ring cycles after the release",
+             frames_sent - frames_before, frames_lost - lost_before, scenario_lost_before, RESET_INSTANCE,
+             scenario_go_backs, scenario_resent, resynced_edge - released);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Reply codes from an instance after the first
+
+  task automatic draw_codes();
+    int block = CODE_INSTANCE;
+    int top = block * NODES_PER_INSTANCE;
+    int row = top + 2;
+
+    // Code 3: unlisted addresses, reported by the next frame to the node
+    add_job(top, 1'b0, ADDRESS_TOP_UNLISTED, 16'h0000);
+    add_job(row, 1'b1, ADDRESS_ROW_UNLISTED, 16'h1234);
+    add_job(top, 1'b0, ADDRESS_ID, 16'h0000);
+    add_job(row, 1'b0, ADDRESS_ID, 16'h0000);
+    wait_jobs("code 3", 20 * NODES);
+
+    // Code 2: a frame right behind another to the same node. Both read ID, so that the reply carries
+    // the same read whether or not the first has landed.
+    for (int n = 0; n < 4; n++) begin
+      add_job(n % 2 ? top : row, 1'b0, ADDRESS_ID, 16'h0000);
+      add_job(n % 2 ? top : row, 1'b0, ADDRESS_ID, 16'h0000, 1'b1);
+    end
+    wait_jobs("code 2", 20 * NODES);
+
+    // Code 4: a seed write while sampling is enabled, once the clear has finished. A CONTROL write goes
+    // alone, and its outcome comes back before any other frame is sent.
+    add_job(top, 1'b1, ADDRESS_CONTROL, 16'h0001);
+    add_job(top, 1'b0, ADDRESS_ID, 16'h0000);
+    wait_jobs("enable", 20 * NODES);
+    repeat (80) @(ring_tick);
+    add_job(row, 1'b1, ADDRESS_SEED + 8'd1, 16'hDEAD);
+    add_job(row, 1'b0, ADDRESS_ID, 16'h0000);
+    wait_jobs("code 4", 20 * NODES);
+    add_job(top, 1'b1, ADDRESS_CONTROL, 16'h0000);
+    add_job(top, 1'b0, ADDRESS_ID, 16'h0000);
+    wait_jobs("disable", 20 * NODES);
+
+    // Code 1: frames while the instance's core is in reset, which clears its core registers
+    core_rst_n[block] = 1'b0;
+    busy_maybe_until[block] = ring_cycle + 80;
+    busy_sure_from[block] = ring_cycle + 6;
+    busy_sure_until[block] = 64'h7FFF_FFFF_FFFF_FFFF;
+    threshold[block] = '0;
+    control[block] = 1'b0;
+    for (int r = 0; r < ROWS; r++) for (int i = 0; i < SEEDS; i++) seed[block * ROWS + r][i] = '0;
+    repeat (8) @(ring_tick);
+    add_job(top, 1'b0, ADDRESS_ID, 16'h0000, 1'b0, 1'b1);
+    add_job(row, 1'b1, ADDRESS_SEED, 16'hBEEF, 1'b0, 1'b1);
+    add_job(top, 1'b1, ADDRESS_THRESHOLD, 16'hBEEF, 1'b0, 1'b1);
+    wait_jobs("code 1", 20 * NODES);
+    busy_sure_until[block] = ring_cycle;
+    busy_maybe_until[block] = ring_cycle + 80;
+    core_rst_n[block] = 1'b1;
+    repeat (80) @(ring_tick);
+
+    $display("ring_reset_chain: replies from instances after the first, codes 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d",
+             codes_after_first[0], codes_after_first[1], codes_after_first[2], codes_after_first[3],
+             codes_after_first[4], codes_after_first[5]);
+    for (int code = 1; code <= 4; code++)
+      if (codes_after_first[code] == 0) mismatch("codes", $sformatf("no reply with code %0d from an instance after the first", code));
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Run
+
+  initial begin
+    $timeformat(-9, 1, " ns", 0);
+    $display("ring_reset_chain: %0d instances in one ring, %0d nodes, instance %0d reset alone", INSTANCES, NODES,
+             RESET_INSTANCE);
+    void'($urandom(INSTANCES * 1000 + 7));
+
+    foreach (threshold[k]) begin
+      threshold[k] = '0;
+      control[k] = 1'b0;
+      sensor_ctrl[k] = '0;
+      busy_maybe_until[k] = 0;
+      busy_sure_from[k] = 0;
+      busy_sure_until[k] = 0;
+    end
+    foreach (seed[r, i]) seed[r][i] = '0;
+    foreach (node_synced[node]) begin
+      node_synced[node] = 1'b0;
+      node_was_reset[node] = 1'b0;
+      node_released[node] = -100;
+      pending_count[node] = 0;
+      last_header[node] = -100;
+      clear_node(node);
+    end
+
+    // Assert every reset ahead of the first clock edge, so that the synchronisers start cleared
+    foreach (ring_rst_n[k]) begin
+      core_rst_n[k] = 1'b1;
+      ring_rst_n[k] = 1'b1;
+    end
+    #0.05;
+    foreach (ring_rst_n[k]) begin
+      core_rst_n[k] = 1'b0;
+      ring_rst_n[k] = 1'b0;
+    end
+    repeat (8) @(ring_tick);
+    foreach (ring_rst_n[k]) begin
+      core_rst_n[k] = 1'b1;
+      ring_rst_n[k] = 1'b1;
+    end
+    @(ring_tick);
+    judging = 1'b1;
+
+    // Wait out the sketch clear and the rows' ready crossing
+    repeat (50) @(ring_tick);
+    $display("ring_reset_chain: resets released, writing every node");
+    for (int node = 0; node < NODES; node++) begin
+      if (is_top(node)) begin
+        add_job(node, 1'b1, ADDRESS_THRESHOLD, 16'hC300 + 16'(node));
+        add_job(node, 1'b1, ADDRESS_SENSOR_CTRL, 16'(node));
+      end else begin
+        add_job(node, 1'b1, ADDRESS_SEED, 16'hA000 + 16'(node));
+        add_job(node, 1'b1, ADDRESS_SEED_LAST, 16'hB000 + 16'(node));
+      end
+    end
+    wait_jobs("first writes", 40 * NODES);
+    read_back("first read back");
+
+    $display("ring_reset_chain: ring resets of instance %0d in a stream of frames", RESET_INSTANCE);
+    for (int assert_word = 0; assert_word < 4; assert_word++)
+      for (int release_word = 0; release_word < 4; release_word++)
+        reset_in_stream(assert_word, release_word, 4 + (release_word + 4 - assert_word) % 4);
+    $display("ring_reset_chain: resets longer than the controller takes to see a lost frame");
+    reset_in_stream(1, 2, 2 * NODES + 20);
+    reset_in_stream(3, 0, 2 * NODES + 20);
+    read_back("read back after the resets");
+
+    $display("ring_reset_chain: reply codes from instance %0d", CODE_INSTANCE);
+    draw_codes();
+    read_back("final read back");
+
+    $display("ring_reset_chain: %0d frames sent, %0d came back whole, %0d lost, %0d refused, %0d go-backs, %0d mismatches",
+             frames_sent, frames_whole, frames_lost, frames_refused, go_backs, mismatches);
+    foreach (printed[kind]) $display("ring_reset_chain: %0d mismatches (%s)", printed[kind], kind);
+    if (mismatches == 0) $display("RING CHAIN PASS");
+    else $display("RING CHAIN FAIL");
+    $finish;
+  end
+
+  // Watchdog on simulated time
+  initial begin
+    #2ms;
+    $display("ring_reset_chain: watchdog at %0t", $time);
+    $display("RING CHAIN FAIL");
+    $finish;
+  end
+
+endmodule
