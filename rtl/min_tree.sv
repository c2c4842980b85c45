// Minimum tree
module min_tree (
  input  logic                                    core_clk,
  input  logic                                    core_reset_n,
  input  logic                                    flush,
  input  logic [occ_pkg::COUNT_W-1:0]             threshold,
  input  logic [occ_pkg::STAMP_W-1:0]             cycle,

  // Row result registers
  input  logic [3:0]                              row_result_valid,
  input  logic [3:0][occ_pkg::ID_W-1:0]           row_result_id,
  input  logic [3:0]                              row_result_lost,
  input  logic [3:0]                              row_result_waited,
  input  logic [3:0][occ_pkg::COUNT_W-1:0]        row_result_value,

  // Input register, to the probe records
  output logic [3:0]                              result_valid,
  output logic [3:0][occ_pkg::ID_W-1:0]           result_id,
  output logic [3:0]                              result_lost,
  output logic [3:0]                              result_waited,
  output logic [3:0][occ_pkg::COUNT_W-1:0]        result_value,

  // Probe records
  input  logic                                    fast_ready,
  output logic                                    fast_take,
  output logic [occ_pkg::ID_W-1:0]                read_id,
  input  logic [occ_pkg::SLOT_W-1:0]              read_slot,
  input  logic [occ_pkg::KEY_W-1:0]               read_key,
  input  logic [occ_pkg::STAMP_W-1:0]             read_stamp,
  input  logic [occ_pkg::PROBE_IDS-1:0]           done,
  output logic                                    slow_take,
  output logic [occ_pkg::ID_W-1:0]                slow_id,
  output logic [occ_pkg::PROBE_IDS-1:0]           pick,
  input  logic                                    pick_waited,
  input  logic [3:0][occ_pkg::COUNT_W-1:0]        pick_value,
  input  logic [3:0]                              row_live,
  input  logic [3:0][occ_pkg::STAMP_W-1:0]        row_launch,

  // Candidate queue: a probe is taken in one cycle and pushed from the handoff register in the next
  input  logic                                    queue_full,
  output logic                                    queue_take,
  output logic [occ_pkg::SLOT_W-1:0]              push_slot,
  output logic [occ_pkg::KEY_W-1:0]               push_key,
  output logic [occ_pkg::COUNT_W-1:0]             push_min,
  output logic                                    push_pass,

  // Latency figures
  output logic [occ_pkg::STAMP_W-1:0]             latency_max,
  output logic [3:0][occ_pkg::STAMP_W-1:0]        row_latency_max
);

  localparam int ROWS = occ_pkg::ROWS;
  localparam int IDS = occ_pkg::PROBE_IDS;
  localparam int ID_W = occ_pkg::ID_W;
  localparam int STAMP_W = occ_pkg::STAMP_W;
  localparam int COUNT_W = occ_pkg::COUNT_W;

  // Completed record held for the slow path
  logic [IDS-1:0]                    candidates;
  logic                              slow_load;
  logic [ID_W-1:0]                   slow_next;
  logic                              slow_valid;
  logic                              slow_waited;
  logic [ROWS-1:0][COUNT_W-1:0]      slow_value;

  logic                              fast_candidate;
  logic                              fast_pass;
  logic                              slow_pass;
  logic                              fast_push;
  logic                              slow_push;
  logic                              push_load;

  // Handoff register
  logic [ROWS-1:0][COUNT_W-1:0]      push_value;

  // Latency samples
  logic                              sample_valid;
  logic [STAMP_W-1:0]                sample;
  logic [STAMP_W-1:0]                sample_stamp;
  logic [ROWS-1:0]                   row_sample_valid;
  logic [ROWS-1:0][STAMP_W-1:0]      row_sample;
  logic [ROWS-1:0][STAMP_W-1:0]      row_latency;

  // Compare two counts by halves, both at once, which keeps the compare off a long carry chain
  function automatic logic count_below(input logic [COUNT_W-1:0] value, input logic [COUNT_W-1:0] other,
                                       input logic or_equal);
    logic high_below;
    logic high_equal;
    logic low_below;
    high_below = value[COUNT_W-1:8] < other[COUNT_W-1:8];
    high_equal = value[COUNT_W-1:8] == other[COUNT_W-1:8];
    low_below = or_equal ? (value[7:0] <= other[7:0]) : (value[7:0] < other[7:0]);
    return high_below | (high_equal & low_below);
  endfunction

  // Take the minimum of four counts, comparing all pairs at once
  function automatic logic [COUNT_W-1:0] minimum(input logic [ROWS-1:0][COUNT_W-1:0] value);
    logic [ROWS-1:0][ROWS-1:0] below;
    logic [COUNT_W-1:0] result;
    for (int row = 0; row < ROWS; row++) begin
      for (int other = 0; other < ROWS; other++) begin
        below[row][other] = count_below(value[row], value[other], other >= row);
      end
    end
    result = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (&below[row]) begin
        result = result | value[row];
      end
    end
    return result;
  endfunction

  // Pass when every row is at or above the threshold
  function automatic logic passes(input logic [ROWS-1:0][COUNT_W-1:0] value, input logic [COUNT_W-1:0] limit);
    logic result;
    result = 1'b1;
    for (int row = 0; row < ROWS; row++) begin
      result = result & ~count_below(value[row], limit, 1'b0);
    end
    return result;
  endfunction

  // Register the row results. The pipeline registers here have no reset, because a reset holds flush
  // and clears what feeds them.
  always_ff @(posedge core_clk) begin
    result_valid <= row_result_valid & {ROWS{~flush}};
    result_id <= row_result_id;
    result_lost <= row_result_lost;
    result_waited <= row_result_waited;
    result_value <= row_result_value;
  end

  // Four results with one id hold the record port for the fast path, even when it can't go. The ids are
  // compared ahead of the register, so that the choice of the record and of the pushed values starts at a flop.
  always_ff @(posedge core_clk) begin
    fast_candidate <= (&row_result_valid) & ~flush & (row_result_id[1] == row_result_id[0])
                      & (row_result_id[2] == row_result_id[0]) & (row_result_id[3] == row_result_id[0]);
  end

  assign fast_push = fast_ready & ~queue_full & ~flush;
  assign slow_push = slow_valid & done[slow_id] & ~fast_candidate & ~queue_full & ~flush;
  assign fast_take = fast_push;
  assign slow_take = slow_push;
  assign read_id = fast_candidate ? result_id[0] : slow_id;
  assign queue_take = fast_push | slow_push;

  // Register the taken probe with its four values, because the candidate queue is far from the tree.
  // The queue counts the probe from the take, so that nothing else sees the extra cycle. The queue reads
  // these registers only in the cycle after a take, so they load whenever a take may come, which keeps the
  // record lookup and the queue's state off their enable.
  assign push_load = fast_candidate | slow_valid;

  always_ff @(posedge core_clk) begin
    if (push_load) begin
      push_slot <= read_slot;
      push_key <= read_key;
      push_value <= fast_candidate ? result_value : slow_value;
      push_pass <= fast_candidate ? fast_pass : slow_pass;
    end
  end

  // Compare with the threshold before the register and take the minimum beyond it
  assign fast_pass = passes(result_value, threshold);
  assign slow_pass = passes(slow_value, threshold);
  assign push_min = minimum(push_value);

  // Hold the lowest completed id with its four values until the queue takes it
  assign candidates = done & ~({{(IDS-1){1'b0}}, slow_valid} << slow_id);
  assign slow_load = (~slow_valid | slow_push | ~done[slow_id]) & (|candidates) & ~flush;

  always_comb begin
    logic found;
    found = 1'b0;
    pick = '0;
    slow_next = '0;
    for (int id = 0; id < IDS; id++) begin
      if (candidates[id] & ~found) begin
        pick[id] = 1'b1;
        slow_next = ID_W'(id);
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || flush) begin
      slow_valid <= 1'b0;
    end else if (slow_load) begin
      slow_valid <= 1'b1;
    end else if (slow_push | ~done[slow_id]) begin
      slow_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slow_load) begin
      slow_id <= slow_next;
      slow_waited <= pick_waited;
      slow_value <= pick_value;
    end
  end

  // Sample the latency of uncontended minimums, from the south edge
  always_ff @(posedge core_clk) begin
    sample_valid <= (fast_push & ~(|result_waited)) | (slow_push & ~slow_waited);
    for (int row = 0; row < ROWS; row++) begin
      row_sample_valid[row] <= result_valid[row] & ~result_waited[row] & ~result_lost[row] & row_live[row];
    end
  end

  // Keep the record's stamp and each row's launch cycle, and subtract them a cycle later, when the cycle
  // count has moved on by one
  always_ff @(posedge core_clk) begin
    sample_stamp <= read_stamp;
    row_sample <= row_launch;
  end

  assign sample = cycle - sample_stamp;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_latency[row] = cycle - STAMP_W'(1) - row_sample[row];
    end
  end

  // Keep the longest
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      latency_max <= '0;
      row_latency_max <= '0;
    end else begin
      if (sample_valid & (sample > latency_max)) begin
        latency_max <= sample;
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row_sample_valid[row] & (row_latency[row] > row_latency_max[row])) begin
          row_latency_max[row] <= row_latency[row];
        end
      end
    end
  end

endmodule
