// Register ring node
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_busy_ring,

  // Ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Handshake to the core
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [15:0] ack_rdata,
  input  logic [2:0]  ack_code,

  // Ring-local registers
  input  logic        local_hit,
  output logic [11:0] local_addr,
  output logic        local_write,
  output logic [15:0] local_wdata,
  input  logic [15:0] local_rdata
);

  // Frame position and fields
  logic [1:0]  word;
  logic        header;
  logic        data_word;
  logic        reply_word;
  logic        addressed;
  logic        frame_write;
  logic [11:0] frame_addr;
  logic [15:0] frame_data;
  logic        replying;

  // Core access
  logic        core_busy;
  logic        acknowledged;
  logic        in_flight;
  logic        idle;
  logic        load;
  logic        loaded;
  logic        start;
  logic        finish;

  // Local access
  logic        local_access;
  logic        local_read;

  // Reply
  logic        out_valid;
  logic [2:0]  reply_code;
  logic [2:0]  last_code;
  logic [11:0] read_addr;
  logic [15:0] read_data;

  // Count the words of each frame; an idle cycle restarts the count
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      word <= '0;
    end else if (ring_in_valid) begin
      word <= word + 2'd1;
    end else begin
      word <= '0;
    end
  end

  assign header = ring_in_valid & (word == 2'd0);
  assign data_word = ring_in_valid & (word == 2'd1);
  assign reply_word = ring_in_valid & (word == 2'd2) & addressed;

  // Capture the header and the data word
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      addressed <= 1'b0;
      frame_write <= 1'b0;
      frame_addr <= '0;
    end else if (header) begin
      addressed <= ring_in_data[14:12] == 3'd0;
      frame_write <= ring_in_data[15];
      frame_addr <= ring_in_data[11:0];
    end
  end

  // The frame data and request registers have no reset. Keep them still at the first edge in
  // reset, where the word count and the flags may not read as cleared yet.
  always_ff @(posedge ring_clk) begin
    if (data_word && ring_reset_n) begin
      frame_data <= ring_in_data;
    end
  end

  // Sample the busy level once, since a core reset asserts it at any time; every
  // decision below then sees one value. A request started in the cycle that this
  // register misses is still dropped by the target, as long as the core reset lasts
  // 3 ring cycles.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= core_busy_ring;
    end
  end

  sync_2ff u_ack_sync (
    .clk     (ring_clk),
    .reset_n (1'b1),
    .d       (ack_toggle),
    .q       (acknowledged)
  );

  // Load the request registers with the data word, only when no access is crossing
  assign idle = ~in_flight & (acknowledged == req_toggle);
  assign load = ring_reset_n & data_word & addressed & ~local_hit & idle;

  always_ff @(posedge ring_clk) begin
    if (load) begin
      req_write <= frame_write;
      req_addr <= frame_addr;
      req_wdata <= ring_in_data;
    end
  end

  // Decide the reply as the reply word passes
  always_comb begin
    if (!local_hit && core_busy) begin
      reply_code = occ_pkg::CODE_CORE_BUSY;
    end else if (!local_hit && !loaded) begin
      reply_code = occ_pkg::CODE_WRITE_BUSY;
    end else begin
      reply_code = last_code;
    end
  end

  assign start = reply_word & ~local_hit & loaded & ~core_busy;
  assign local_access = reply_word & local_hit;

  // Results wait while a reply and its read data pass, so that both describe one access
  assign finish = in_flight & (acknowledged == req_toggle) & ~reply_word & ~replying;

  // Toggle the request; a core reset leaves it alone and the target answers it with code 1
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      loaded <= 1'b0;
      req_toggle <= 1'b0;
      in_flight <= 1'b0;
      replying <= 1'b0;
      local_read <= 1'b0;
      local_write <= 1'b0;
    end else begin
      loaded <= load;
      replying <= reply_word;
      local_read <= local_access & ~frame_write;
      local_write <= local_access & frame_write;
      if (start) begin
        req_toggle <= ~req_toggle;
        in_flight <= 1'b1;
      end else if (finish) begin
        in_flight <= 1'b0;
      end
    end
  end

  assign local_addr = frame_addr;
  assign local_wdata = frame_data;

  // Keep the last result; local accesses complete in the read data slot. An access
  // that a core reset dropped comes back with code 1 and leaves no result, so codes 1
  // and 2 in a reply always mean that this frame was refused.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      last_code <= occ_pkg::CODE_OK;
      read_addr <= '0;
      read_data <= '0;
    end else if (local_read || local_write) begin
      last_code <= occ_pkg::CODE_OK;
      if (local_read) begin
        read_addr <= frame_addr;
        read_data <= local_rdata;
      end
    end else if (finish && ack_code != occ_pkg::CODE_CORE_BUSY) begin
      last_code <= ack_code;
      if (!req_write) begin
        read_addr <= req_addr;
        read_data <= ack_rdata;
      end
    end
  end

  // Forward every word one cycle later; the addressed node writes the reply and read data.
  // Every node decrements the hop, the addressed one too, so no later node takes the frame.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= ring_in_valid;
      if (header) begin
        ring_out_data <= {ring_in_data[15], ring_in_data[14:12] - 3'd1, ring_in_data[11:0]};
      end else if (reply_word) begin
        ring_out_data <= {1'b1, reply_code, read_addr};
      end else if (replying && ring_in_valid) begin
        ring_out_data <= read_data;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Clear the valid flag as the reset asserts, ahead of the first ring edge in reset, because
  // the ring must show no word while a node is in reset
  assign ring_out_valid = out_valid & ring_reset_n;

endmodule
