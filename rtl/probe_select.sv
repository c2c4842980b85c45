// Probe selection and broadcast launch
module probe_select (
  input  logic                                               core_clk,
  input  logic                                               core_reset_n,
  input  logic                                               test_enable,

  // Control
  input  logic                                               core_active,
  input  logic                                               flush,
  input  logic                                               queue_empty,
  input  logic                                               sketch_clear,
  input  logic                                               sampling_enable,
  input  logic [occ_pkg::STAMP_W-1:0]                        cycle,

  // Updates from the slot lookup
  input  logic [occ_pkg::LANES-1:0]                          upd_valid,
  input  logic [occ_pkg::LANES-1:0][occ_pkg::SLOT_W-1:0]     upd_slot,
  input  logic [occ_pkg::LANES-1:0][occ_pkg::KEY_W-1:0]      upd_key,
  input  logic [occ_pkg::LANES-1:0][occ_pkg::DELTA_W-1:0]    upd_delta,
  input  logic [occ_pkg::STAMP_W-1:0]                        upd_stamp,

  // Broadcast launch register
  output logic [occ_pkg::LANES-1:0]                          bcast_valid,
  output logic [occ_pkg::LANES-1:0][occ_pkg::SLOT_W-1:0]     bcast_slot,
  output logic [occ_pkg::LANES-1:0][occ_pkg::KEY_W-1:0]      bcast_key,
  output logic [occ_pkg::LANES-1:0][occ_pkg::DELTA_W-1:0]    bcast_delta,
  output logic                                               bcast_probe_valid,
  output logic [1:0]                                         bcast_probe_lane,
  output logic [occ_pkg::ID_W-1:0]                           bcast_probe_id,
  output logic                                               bcast_clear,
  output logic                                               bcast_enable,

  // Results at the minimum tree input
  input  logic [3:0]                                         result_valid,
  input  logic [3:0][occ_pkg::ID_W-1:0]                      result_id,
  input  logic [3:0]                                         result_lost,
  input  logic [3:0]                                         result_waited,
  input  logic [3:0][occ_pkg::COUNT_W-1:0]                   result_value,

  // Probe records for the minimum tree
  output logic                                               fast_ready,
  input  logic                                               fast_take,
  input  logic [occ_pkg::ID_W-1:0]                           read_id,
  output logic [occ_pkg::SLOT_W-1:0]                         read_slot,
  output logic [occ_pkg::KEY_W-1:0]                          read_key,
  output logic [occ_pkg::STAMP_W-1:0]                        read_stamp,
  output logic [occ_pkg::PROBE_IDS-1:0]                      done,
  input  logic                                               slow_take,
  input  logic [occ_pkg::ID_W-1:0]                           slow_id,
  input  logic [occ_pkg::PROBE_IDS-1:0]                      pick,
  output logic                                               pick_waited,
  output logic [3:0][occ_pkg::COUNT_W-1:0]                   pick_value,
  output logic [3:0]                                         row_live,
  output logic [3:0][occ_pkg::STAMP_W-1:0]                   row_launch,

  // Status
  output logic                                               probe_launched,
  output logic                                               probe_lost,
  output logic [occ_pkg::SLOTS-1:0]                          record_busy,
  output logic [occ_pkg::SLOTS-1:0]                          launch_busy
);

  localparam int ROWS = occ_pkg::ROWS;
  localparam int IDS = occ_pkg::PROBE_IDS;
  localparam int ID_W = occ_pkg::ID_W;
  localparam int LANES = occ_pkg::LANES;
  localparam int SLOT_W = occ_pkg::SLOT_W;
  localparam int KEY_W = occ_pkg::KEY_W;
  localparam int DELTA_W = occ_pkg::DELTA_W;
  localparam int STAMP_W = occ_pkg::STAMP_W;
  localparam int COUNT_W = occ_pkg::COUNT_W;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // Lane choice
  logic [15:0]                       lfsr;
  logic [15:0]                       lfsr_next;
  logic                              lfsr_feedback;
  logic [1:0]                        start_lane;
  logic [2:0][1:0]                   order;
  logic                              refresh_lane;
  logic                              hold_valid;
  logic [SLOT_W-1:0]                 hold_slot;
  logic [KEY_W-1:0]                  hold_key;
  logic                              hold_launch;
  logic                              hold_fill;
  logic                              walk_pass;
  logic                              probe_allowed;
  logic                              launch;
  logic [1:0]                        launch_lane;
  logic [ID_W-1:0]                   next_id;

  // Stage 3 register
  logic [LANES-1:0]                  stage_valid;
  logic [LANES-1:0][SLOT_W-1:0]      stage_slot;
  logic [LANES-1:0][KEY_W-1:0]       stage_key;
  logic [LANES-1:0][DELTA_W-1:0]     stage_delta;
  logic                              stage_probe_valid;
  logic [1:0]                        stage_probe_lane;
  logic [ID_W-1:0]                   stage_probe_id;
  logic [STAMP_W-1:0]                stage_stamp;
  logic [SLOT_W-1:0]                 stage_probe_slot;
  logic [KEY_W-1:0]                  stage_probe_key;

  // Probe records
  logic [IDS-1:0]                    live;
  logic [IDS-1:0][ROWS-1:0]          arrived;
  logic [IDS-1:0]                    waited;
  logic [SLOT_W-1:0]                 record_slot [IDS];
  logic [KEY_W-1:0]                  record_key [IDS];
  logic [STAMP_W-1:0]                record_stamp [IDS];
  logic [STAMP_W-1:0]                record_launch [IDS];
  logic [COUNT_W-1:0]                record_value [IDS][ROWS];

  logic [IDS-1:0]                    allocate;
  logic [IDS-1:0][ROWS-1:0]          hit;
  logic [IDS-1:0][ROWS-1:0]          arrived_next;
  logic [IDS-1:0]                    lost_hit;
  logic [IDS-1:0]                    complete;
  logic [IDS-1:0]                    fast_taken;
  logic [IDS-1:0]                    slow_taken;
  logic                              reused;
  logic                              same_id;
  logic [IDS-1:0]                    record_clock;
  logic [IDS-1:0][ROWS-1:0]          value_clock;

  // Step the lane LFSR every cycle, and keep its value modulo 3 beside it
  assign lfsr_feedback = lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3];
  assign lfsr_next = {lfsr[14:0], lfsr_feedback};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lfsr <= LFSR_SEED;
      start_lane <= modulo_three(LFSR_SEED);
    end else begin
      lfsr <= lfsr_next;
      start_lane <= step_modulo_three(start_lane, lfsr[15], lfsr_feedback);
    end
  end

  // Reduce a value modulo 3
  function automatic logic [1:0] modulo_three(input logic [15:0] value);
    logic [4:0] digit_sum;
    digit_sum = '0;
    for (int digit = 0; digit < 8; digit++) begin
      digit_sum = digit_sum + 5'(value[2 * digit +: 2]);
    end
    return 2'(digit_sum % 5'd3);
  endfunction

  // Follow the shift modulo 3 from the last residue. Because 2^16 is 1 modulo 3, the shifted value is
  // twice the old one, less the bit shifted out, plus the feedback bit.
  function automatic logic [1:0] step_modulo_three(input logic [1:0] residue, input logic shifted_out,
                                                   input logic feedback);
    logic [2:0] sum;
    sum = {residue, 1'b0} + 3'(feedback) + (shifted_out ? 3'd2 : 3'd0);
    return 2'(sum % 3'd3);
  endfunction

  always_comb begin
    case (start_lane)
      2'd1:    order = {2'd0, 2'd2, 2'd1};
      2'd2:    order = {2'd1, 2'd0, 2'd2};
      default: order = {2'd2, 2'd1, 2'd0};
    endcase
  end

  // A zero-length walk update is a refresh or probe pass key and is always the probed lane
  assign refresh_lane = upd_valid[occ_pkg::LANE_WALK] & (upd_delta[occ_pkg::LANE_WALK] == '0);

  always_comb begin
    if (refresh_lane | hold_valid) begin
      launch_lane = 2'(occ_pkg::LANE_WALK);
    end else if (upd_valid[order[0]]) begin
      launch_lane = order[0];
    end else if (upd_valid[order[1]]) begin
      launch_lane = order[1];
    end else begin
      launch_lane = order[2];
    end
  end

  // Probe at most every other cycle, and only with the candidate queue empty
  assign probe_allowed = core_active & ~flush & queue_empty & ~stage_probe_valid;

  // Hold a zero-length walk update that cannot be probed in its cycle and take it off the broadcast,
  // since it adds nothing. The held key goes ahead of every sampled probe, on the walk lane when
  // that is idle or carries the next zero-length update, which then takes its place in the hold.
  assign hold_launch = hold_valid & probe_allowed & (~upd_valid[occ_pkg::LANE_WALK] | refresh_lane);
  assign hold_fill = refresh_lane & (hold_valid ? hold_launch : ~probe_allowed);
  assign walk_pass = upd_valid[occ_pkg::LANE_WALK] & ~(refresh_lane & (hold_valid | ~probe_allowed));
  assign launch = hold_valid ? hold_launch : (probe_allowed & (|upd_valid));

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hold_valid <= 1'b0;
    end else if (flush | ~core_active) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_fill | (hold_valid & ~hold_launch);
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_fill) begin
      hold_slot <= upd_slot[occ_pkg::LANE_WALK];
      hold_key <= upd_key[occ_pkg::LANE_WALK];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      next_id <= '0;
    end else if (launch) begin
      next_id <= next_id + 1'b1;
    end
  end

  // Register the lanes at stage 3. The valid bits up to the broadcast keep a reset, because each row
  // releases its own reset and may see the broadcast a cycle before the top is out of reset.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stage_valid <= '0;
      stage_probe_valid <= 1'b0;
    end else begin
      stage_valid <= {walk_pass | hold_launch, upd_valid[1:0]};
      stage_probe_valid <= launch;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_slot <= upd_slot;
    stage_key <= upd_key;
    stage_delta <= upd_delta;
    if (hold_launch) begin
      stage_slot[occ_pkg::LANE_WALK] <= hold_slot;
      stage_key[occ_pkg::LANE_WALK] <= hold_key;
      stage_delta[occ_pkg::LANE_WALK] <= '0;
    end
    stage_probe_lane <= launch_lane;
    stage_probe_id <= next_id;
    stage_stamp <= upd_stamp;
  end

  assign stage_probe_slot = stage_slot[stage_probe_lane];
  assign stage_probe_key = stage_key[stage_probe_lane];

  // Launch the broadcast
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bcast_valid <= '0;
      bcast_probe_valid <= 1'b0;
      bcast_clear <= 1'b0;
      bcast_enable <= 1'b0;
    end else begin
      bcast_valid <= stage_valid;
      bcast_probe_valid <= stage_probe_valid;
      bcast_clear <= sketch_clear;
      bcast_enable <= sampling_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    bcast_slot <= stage_slot;
    bcast_key <= stage_key;
    bcast_delta <= stage_delta;
    bcast_probe_lane <= stage_probe_lane;
    bcast_probe_id <= stage_probe_id;
  end

  assign probe_launched = launch;

  // Match results to records
  always_comb begin
    for (int id = 0; id < IDS; id++) begin
      allocate[id] = launch & (next_id == ID_W'(id));
      for (int row = 0; row < ROWS; row++) begin
        hit[id][row] = result_valid[row] & (result_id[row] == ID_W'(id)) & live[id];
      end
      arrived_next[id] = arrived[id] | hit[id];
      lost_hit[id] = |(hit[id] & result_lost);
      complete[id] = (&arrived_next[id]) & ~lost_hit[id];
      fast_taken[id] = fast_take & (result_id[0] == ID_W'(id));
      slow_taken[id] = slow_take & (slow_id == ID_W'(id));
    end
  end

  // Count a probe lost when its id is reused before its minimum was taken. A lost result retires
  // its id without a count here, because the rows' losses are counted apart.
  assign reused = |(allocate & (live | done) & ~fast_taken & ~slow_taken);

  always_ff @(posedge core_clk) begin
    probe_lost <= reused;
  end

  // Follow each record's results. Arrivals and waits need no reset, because an allocation clears them
  // before a result can count.
  always_ff @(posedge core_clk) begin
    for (int id = 0; id < IDS; id++) begin
      if (!core_reset_n || flush) begin
        live[id] <= 1'b0;
        done[id] <= 1'b0;
      end else if (allocate[id]) begin
        live[id] <= 1'b1;
        done[id] <= 1'b0;
      end else begin
        if (live[id] & (lost_hit[id] | complete[id])) begin
          live[id] <= 1'b0;
        end
        if (live[id] & complete[id] & ~fast_taken[id]) begin
          done[id] <= 1'b1;
        end else if (slow_taken[id]) begin
          done[id] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int id = 0; id < IDS; id++) begin
      if (allocate[id] & ~flush) begin
        arrived[id] <= '0;
        waited[id] <= 1'b0;
      end else if (!flush) begin
        arrived[id] <= arrived_next[id];
        waited[id] <= waited[id] | (|(hit[id] & result_waited));
      end
    end
  end

  // Write the record fields from the stage 3 register a cycle after allocation, each id and each
  // row value on its own clock gate
  for (genvar id = 0; id < IDS; id++) begin : g_record
    clock_gate u_record_gate (
      .clk         (core_clk),
      .enable      (stage_probe_valid & (stage_probe_id == ID_W'(id))),
      .test_enable (test_enable),
      .gated_clk   (record_clock[id])
    );

    logic [SLOT_W-1:0]  slot;
    logic [KEY_W-1:0]   key;
    logic [STAMP_W-1:0] stamp;
    logic [STAMP_W-1:0] launch_cycle;

    always_ff @(posedge record_clock[id]) begin
      slot <= stage_probe_slot;
      key <= stage_probe_key;
      stamp <= stage_stamp;
      launch_cycle <= cycle + STAMP_W'(1);
    end

    assign record_slot[id] = slot;
    assign record_key[id] = key;
    assign record_stamp[id] = stamp;
    assign record_launch[id] = launch_cycle;

    for (genvar row = 0; row < ROWS; row++) begin : g_value
      clock_gate u_value_gate (
        .clk         (core_clk),
        .enable      (hit[id][row]),
        .test_enable (test_enable),
        .gated_clk   (value_clock[id][row])
      );

      logic [COUNT_W-1:0] value;

      always_ff @(posedge value_clock[id][row]) begin
        value <= result_value[row];
      end

      assign record_value[id][row] = value;
    end
  end

  // Take the fast path when all four rows return a fresh id together
  assign same_id = (result_id[1] == result_id[0]) & (result_id[2] == result_id[0]) & (result_id[3] == result_id[0]);
  assign fast_ready = (&result_valid) & same_id & ~(|result_lost) & live[result_id[0]] & (arrived[result_id[0]] == '0);

  // Read the record of the probe that goes to the candidate queue
  assign read_slot = record_slot[read_id];
  assign read_key = record_key[read_id];
  assign read_stamp = record_stamp[read_id];

  // Read the values of the completed record picked for the slow path, one-hot
  always_comb begin
    pick_waited = 1'b0;
    pick_value = '0;
    for (int id = 0; id < IDS; id++) begin
      if (pick[id]) begin
        pick_waited = pick_waited | waited[id];
        for (int row = 0; row < ROWS; row++) begin
          pick_value[row] = pick_value[row] | record_value[id][row];
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_live[row] = live[result_id[row]];
      row_launch[row] = record_launch[result_id[row]];
    end
  end

  // Mark the slots of this cycle's updates, any of which may be probed, and of the probe whose
  // record is written this cycle
  always_comb begin
    launch_busy = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (upd_valid[lane]) begin
        launch_busy[upd_slot[lane]] = 1'b1;
      end
    end
    if (stage_probe_valid) begin
      launch_busy[stage_probe_slot] = 1'b1;
    end
    if (hold_valid) begin
      launch_busy[hold_slot] = 1'b1;
    end
  end

  // Mark the slots that records still carry
  always_comb begin
    record_busy = '0;
    for (int id = 0; id < IDS; id++) begin
      if (live[id] | done[id]) begin
        record_busy[record_slot[id]] = 1'b1;
      end
    end
  end

endmodule
