// Slot table and position counters
module slot_table
  import occ_pkg::*;
#(
  parameter int POSITION_W = 16,
  parameter int SEARCH_COPIES = 2
) (
  input  logic                          core_clk,
  input  logic                          core_reset_n,
  input  logic                          core_active,
  input  logic                          restart_all,
  input  logic [SLOTS-1:0]              probe_busy,

  // South input register
  input  logic                          enq_valid,
  input  logic [KEY_W-1:0]              enq_key,
  input  logic [LEN_W-1:0]              enq_len,
  input  logic                          deq_valid,
  input  logic [KEY_W-1:0]              deq_key,
  input  logic [LEN_W-1:0]              deq_len,
  input  logic                          cng_valid,
  input  logic                          cng_set,
  input  logic [QUEUE_W-1:0]            cng_queue,
  input  logic [STAMP_W-1:0]            stamp,
  input  logic [SEARCH_COPIES-1:0][QUEUE_W-1:0] enq_search,
  input  logic [SEARCH_COPIES-1:0][QUEUE_W-1:0] deq_search,
  input  logic [SEARCH_COPIES-1:0][QUEUE_W-1:0] cng_search,

  // Walker
  input  logic                          takein_fire,
  input  logic                          update_valid,
  input  logic [SLOT_W-1:0]             update_slot,
  input  logic                          update_head,
  input  logic signed [POSITION_W:0]    update_ahead,
  input  logic [POSITION_W-1:0]         update_remaining,
  input  logic [SLOTS-1:0]              outstanding,
  input  logic [SLOT_W-1:0]             select_slot,
  input  logic                          walk_update_valid,
  input  logic [SLOT_W-1:0]             walk_update_slot,
  input  logic                          refresh_taken,
  input  logic [SLOT_W-1:0]             refresh_slot,
  output logic [QUEUE_W-1:0]            select_queue,
  output logic signed [POSITION_W:0]    select_ahead,
  output logic [2:0]                    select_window,
  output logic [POSITION_W-1:0]         select_remaining,
  output logic [SLOTS-1:0]              drain_start,
  output logic                          select_drain_start,
  output logic                          pending_valid_next,
  output logic [SLOT_W-1:0]             pending_slot,
  output logic [QUEUE_W-1:0]            pending_queue_next,

  // Enqueue and dequeue lanes
  output logic                          enq_update_valid,
  output logic [SLOT_W-1:0]             enq_update_slot,
  output logic [KEY_W-1:0]              enq_update_key,
  output logic [DELTA_W-1:0]            enq_update_delta,
  output logic                          deq_update_valid,
  output logic [SLOT_W-1:0]             deq_update_slot,
  output logic [KEY_W-1:0]              deq_update_key,
  output logic [DELTA_W-1:0]            deq_update_delta,
  output logic [STAMP_W-1:0]            update_stamp,

  // Slot status
  output logic [SLOTS*QUEUE_W-1:0]      slot_queue,
  output logic [SLOTS-1:0]              slot_occupied,
  output logic                          final_valid,
  output logic [SLOT_W-1:0]             final_slot,
  output logic                          cng_dropped
);

  localparam int SEARCH_PART = SLOTS / SEARCH_COPIES;

  localparam logic [1:0] PHASE_PENDING = 2'd0;
  localparam logic [1:0] PHASE_LOOKUP = 2'd1;
  localparam logic [1:0] PHASE_COUNTING = 2'd2;
  localparam logic [1:0] PHASE_STALE = 2'd3;

  // Hold a finished walk's position at -8 so that later dequeues never wrap it
  localparam logic signed [POSITION_W:0] AHEAD_FLOOR = -(POSITION_W+1)'(8);

  typedef struct packed {
    logic       waiting;
    logic       occupied;
    logic       draining;
    logic       restart;
    logic [1:0] phase;
  } slot_state_t;

  // Find the lowest set bit from a prefix OR, since bits & -bits builds a ripple carry
  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] any;
    any = bits;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      any = any | (any << step);
    end
    return bits & ~(any << 1);
  endfunction

  // Mark each bit whose lower bits are all ones. Steps by one are made from this mask instead of + and -,
  // because synthesis merged a slot's increment and decrement into one adder behind the late hit.
  function automatic logic [POSITION_W:0] ones_below(input logic [POSITION_W:0] bits);
    logic [POSITION_W:0] all;
    all = {bits[POSITION_W-1:0], 1'b1};
    for (int step = 1; step <= POSITION_W; step = step * 2) begin
      all = all & ~(~all << step);
    end
    return all;
  endfunction

  function automatic logic [POSITION_W:0] add_one(input logic [POSITION_W:0] value);
    return value ^ ones_below(value);
  endfunction

  function automatic logic [POSITION_W:0] take_one(input logic [POSITION_W:0] value);
    return value ^ ones_below(~value);
  endfunction

  function automatic logic [SLOT_W-1:0] slot_index(input logic [SLOTS-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      index = index | (SLOT_W'(i) & {SLOT_W{onehot[i]}});
    end
    return index;
  endfunction

  // Step one slot through the cycle's events in their order
  function automatic slot_state_t slot_next(
    input slot_state_t now,
    input logic        take,
    input logic        answered,
    input logic        finish,
    input logic        restart_after,
    input logic        drain_begins,
    input logic        started,
    input logic        sampling_on,
    input logic        restart_every
  );
    slot_state_t next;
    next = now;
    next.draining = now.draining || drain_begins;
    next.restart = restart_after;

    // Take a free slot for a new queue
    if (take) begin
      next.occupied = 1'b1;
      next.phase = (sampling_on || restart_every) ? PHASE_PENDING : PHASE_STALE;
    end

    // Count from the head answer on
    if (answered) begin
      next.phase = PHASE_COUNTING;
    end

    // End the drain
    if (finish) begin
      next.draining = 1'b0;
      next.restart = 1'b0;
      if (restart_after) begin
        next.phase = (sampling_on || restart_every) ? PHASE_PENDING : PHASE_STALE;
      end else begin
        next.occupied = 1'b0;
      end
    end

    // Restart every slot after an enable's clear
    if (restart_every && next.occupied) begin
      if (next.draining && !next.restart) begin
        next.occupied = 1'b0;
      end else begin
        next.phase = PHASE_PENDING;
      end
      next.draining = 1'b0;
      next.restart = 1'b0;
    end

    // Stop following the slot while sampling is off
    if (!sampling_on && ((next.phase == PHASE_LOOKUP) || (next.phase == PHASE_COUNTING))) begin
      next.phase = PHASE_STALE;
    end

    // Start the take-in in the head lookup's port cycle
    if (started && !drain_begins) begin
      next.phase = PHASE_LOOKUP;
    end

    next.waiting = next.occupied && (next.phase == PHASE_PENDING) && !next.draining;
    return next;
  endfunction

  // Slot state. Positions count from the take-in: ahead is the next walk position minus the
  // dequeues, remaining is the boundary minus the dequeues, and counted is the number of positions
  // added at enqueue and not yet dequeued. In the lookup window ahead counts the window's dequeues
  // down from 0 and counted its enqueues, and the head answer replaces both.
  logic [SLOTS-1:0]               occupied_q;
  logic [SLOTS-1:0]               draining_q;
  logic [SLOTS-1:0]               restart_q;
  logic [1:0]                     phase_q [SLOTS];
  logic [QUEUE_W-1:0]             queue_q [SLOTS];
  logic [QUEUE_W-1:0]             queue_search_q [SLOTS];
  logic [SLOTS-1:0]               occupied_out_q;
  logic signed [POSITION_W:0]     ahead_q [SLOTS];
  logic [POSITION_W-1:0]          remaining_q [SLOTS];
  logic [POSITION_W-1:0]          counted_q [SLOTS];

  // Slot states now and after the cycle's events
  slot_state_t                    slot_now [SLOTS];
  slot_state_t                    slot_d [SLOTS];

  // Choices kept for the next cycle
  logic [SLOTS-1:0]               free_onehot_q;
  logic [SLOTS-1:0]               pending_onehot_q;
  logic [SLOTS-1:0]               waiting_q;

  // Lane slots, registered one-hot beside their numbers
  logic [SLOTS-1:0]               enq_update_onehot;
  logic [SLOTS-1:0]               deq_update_onehot;

  // Per-slot decisions
  logic [SLOTS-1:0]               enq_hit;
  logic [SLOTS-1:0]               deq_hit;
  logic [SLOTS-1:0]               cng_hit;
  logic [SLOTS-1:0]               counting;
  logic [SLOTS-1:0]               looking;
  logic [SLOTS-1:0]               answered;
  logic [SLOTS-1:0]               walked;
  logic [SLOTS-1:0]               started;
  logic [SLOTS-1:0]               enq_add;
  logic [SLOTS-1:0]               enq_count;
  logic [SLOTS-1:0]               deq_count;
  logic [SLOTS-1:0]               settled;
  logic [SLOTS-1:0]               refresh_onehot;
  logic [SLOTS-1:0]               quiet;
  logic [SLOTS-1:0]               quiet_q;
  logic [SLOTS-1:0]               lane_busy;
  logic [SLOTS-1:0]               restart_if_hit;
  logic [SLOTS-1:0]               final_report;
  logic [SLOTS-1:0]               finish;
  logic [SLOTS-1:0]               take;
  logic [SLOTS-1:0]               first_choice;
  logic [SLOTS-1:0]               second_choice;
  logic [SLOTS-1:0]               pending_choice;
  logic [SLOTS-1:0]               first_free;
  logic [SLOTS-1:0]               second_free;
  logic [QUEUE_W-1:0]             first_queue;
  logic [QUEUE_W-1:0]             second_queue;
  logic                           any_free;
  logic                           cng_miss;

  // Counter tests, registered beside the counters and stepped with them, and the tests of each step.
  // The registered tests are written with their counters, so they hold only while the slot counts.
  logic [SLOTS-1:0]               ahead_positive;
  logic [SLOTS-1:0]               ahead_floor;
  logic [SLOTS-1:0]               remaining_nonzero;
  logic [SLOTS-1:0]               counted_nonzero;
  logic [SLOTS-1:0]               ahead_one;
  logic [SLOTS-1:0]               ahead_above_floor;
  logic [SLOTS-1:0]               remaining_one;
  logic [SLOTS-1:0]               counted_one;
  logic [SLOTS-1:0]               counted_full;
  logic                           update_ahead_positive;
  logic                           update_ahead_floor;
  logic                           update_remaining_nonzero;
  logic [SLOTS-1:0]               subtract_ready;
  logic [SLOTS-1:0]               from_counted;

  // Counter steps of every slot, of which a hit picks its own
  logic signed [POSITION_W:0]     ahead_less [SLOTS];
  logic [POSITION_W-1:0]          remaining_less [SLOTS];
  logic [POSITION_W-1:0]          remaining_step [SLOTS];
  logic [POSITION_W-1:0]          counted_more [SLOTS];
  logic [POSITION_W-1:0]          counted_less [SLOTS];
  logic [POSITION_W-1:0]          counted_step [SLOTS];
  logic [SLOTS-1:0]               counted_step_nonzero;

  // Slot answered the cycle after next, and the slot answered next
  logic [SLOTS-1:0]               select_onehot;
  logic [SLOTS-1:0]               select_onehot_q;
  logic [QUEUE_W-1:0]             select_queue_now;
  logic signed [POSITION_W:0]     select_ahead_now;
  logic [POSITION_W-1:0]          select_remaining_now;
  logic [2:0]                     select_window_now;
  logic signed [POSITION_W:0]     select_ahead_step;
  logic [POSITION_W-1:0]          select_remaining_step;
  logic [2:0]                     select_window_more;
  logic [2:0]                     select_window_less;
  logic [2:0]                     select_window_step;
  logic                           select_free;
  logic                           select_pending;
  logic                           select_counting;
  logic                           select_floor;
  logic                           select_original;
  logic                           select_from_counted;
  logic                           select_take;
  logic                           select_started;
  logic                           select_walked;
  logic                           select_answered;
  logic                           select_deq_count;
  logic                           select_deq_counting;
  logic                           select_enq_add;
  logic                           select_enq_count;

  // Match the registered events against the slots as they stand; the slot that a flag took last
  // cycle already holds its queue
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      enq_hit[i] = enq_valid && occupied_q[i] && (queue_search_q[i] == enq_search[i / SEARCH_PART]);
      deq_hit[i] = deq_valid && occupied_q[i] && (queue_search_q[i] == deq_search[i / SEARCH_PART]);
      cng_hit[i] = cng_valid && occupied_q[i] && (queue_search_q[i] == cng_search[i / SEARCH_PART]);
    end
  end

  // Step the counters of every slot ahead of the search, so that a hit only picks its own result
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      counting[i] = phase_q[i] == PHASE_COUNTING;
      looking[i] = phase_q[i] == PHASE_LOOKUP;
      ahead_one[i] = ahead_q[i] == (POSITION_W+1)'(1);
      ahead_above_floor[i] = ahead_q[i] == AHEAD_FLOOR + 1'b1;
      remaining_one[i] = remaining_q[i] == POSITION_W'(1);
      counted_one[i] = counted_q[i] == POSITION_W'(1);
      counted_full[i] = counted_q[i] == '1;
      subtract_ready[i] = counting[i] && (remaining_nonzero[i] ? ahead_positive[i] : counted_nonzero[i]);
      from_counted[i] = counting[i] && !remaining_nonzero[i] && counted_nonzero[i];
      ahead_less[i] = take_one(ahead_q[i]);
      remaining_less[i] = POSITION_W'(take_one({1'b0, remaining_q[i]}));
      remaining_step[i] = remaining_nonzero[i] ? remaining_less[i] : '0;
      counted_more[i] = POSITION_W'(add_one({1'b0, counted_q[i]}));
      counted_less[i] = POSITION_W'(take_one({1'b0, counted_q[i]}));
    end
  end

  assign update_ahead_positive = !update_ahead[POSITION_W] && (update_ahead != '0);
  assign update_ahead_floor = update_ahead == AHEAD_FLOOR;
  assign update_remaining_nonzero = update_remaining != '0;

  // Find the drained slots with nothing left counted, a cycle before they may end
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      quiet[i] = draining_q[i] && (!counting[i] || (!ahead_positive[i] && !counted_nonzero[i]));
    end
  end

  // Hold a drain while an update of the slot is still on its way to the probe selection; a
  // refresh probe taken this cycle is held off below
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      lane_busy[i] = (enq_update_valid && enq_update_onehot[i])
                  || (deq_update_valid && deq_update_onehot[i])
                  || (walk_update_valid && (walk_update_slot == SLOT_W'(i)));
    end
  end

  // Decide which enqueues count; the head answer comes before the enqueue and the flag after it
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      walked[i] = update_valid && (update_slot == SLOT_W'(i));
      answered[i] = walked[i] && update_head;
      started[i] = takein_fire && pending_onehot_q[i];
      drain_start[i] = cng_hit[i] && !cng_set && !draining_q[i];
      enq_add[i] = enq_hit[i] && (counting[i] || answered[i]) && !draining_q[i] && core_active;
      enq_count[i] = enq_add[i] || (enq_hit[i] && looking[i]);
      deq_count[i] = deq_hit[i] && (counting[i] || looking[i]);
      settled[i] = draining_q[i] && !probe_busy[i] && !lane_busy[i] && !outstanding[i] && quiet_q[i];
      restart_if_hit[i] = draining_q[i] ? cng_set : restart_q[i];
      final_report[i] = cng_hit[i] ? !restart_if_hit[i] : !restart_q[i];
    end
  end

  // Pick the new count of the dequeued slot; an enqueue of the same queue in the cycle comes after
  // the dequeue
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (enq_count[i]) begin
        counted_step[i] = from_counted[i] ? counted_q[i] : counted_more[i];
        counted_step_nonzero[i] = from_counted[i] ? counted_nonzero[i] : !counted_full[i];
      end else begin
        counted_step[i] = from_counted[i] ? counted_less[i] : counted_q[i];
        counted_step_nonzero[i] = from_counted[i] ? !counted_one[i] : counted_nonzero[i];
      end
    end
  end

  // Pick the slot that ends its drain, lowest first. A refresh probe taken for a settled slot holds
  // that slot back, which passes the end to the next settled slot when it was the lowest.
  assign refresh_onehot = refresh_taken ? (SLOTS'(1) << refresh_slot) : '0;
  assign finish = lowest_one(settled & ~refresh_onehot);

  // Take the lowest free slot for a set flag that no slot holds
  assign cng_miss = cng_valid && cng_set && !(|cng_hit);
  assign take = free_onehot_q & {SLOTS{cng_miss}};
  assign any_free = |free_onehot_q;

  // Update the slot states
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_now[i] = '{waiting: waiting_q[i], occupied: occupied_q[i], draining: draining_q[i],
                      restart: restart_q[i], phase: phase_q[i]};
      slot_d[i] = slot_next(slot_now[i], take[i], answered[i], finish[i],
                            cng_hit[i] ? restart_if_hit[i] : restart_q[i], drain_start[i],
                            started[i], core_active, restart_all);
    end
  end

  // Choose the next take-in and the next free slot from this cycle's state
  assign first_choice = lowest_one(waiting_q);
  assign second_choice = lowest_one(waiting_q & ~pending_onehot_q);
  assign pending_choice = takein_fire ? second_choice : first_choice;
  assign pending_valid_next = |(pending_choice & ~drain_start);
  assign pending_queue_next = takein_fire ? second_queue : first_queue;
  assign first_free = lowest_one(~occupied_q);
  assign second_free = lowest_one(~occupied_q & ~free_onehot_q);

  always_comb begin
    first_queue = '0;
    second_queue = '0;
    for (int i = 0; i < SLOTS; i++) begin
      first_queue = first_queue | (queue_q[i] & {QUEUE_W{first_choice[i]}});
      second_queue = second_queue | (queue_q[i] & {QUEUE_W{second_choice[i]}});
    end
  end

  // Slot state registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      occupied_q <= '0;
      occupied_out_q <= '0;
      draining_q <= '0;
      restart_q <= '0;
      waiting_q <= '0;
      quiet_q <= '0;
      free_onehot_q <= SLOTS'(1);
      pending_onehot_q <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        phase_q[i] <= PHASE_PENDING;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        occupied_q[i] <= slot_d[i].occupied;
        occupied_out_q[i] <= slot_d[i].occupied;
        draining_q[i] <= slot_d[i].draining;
        restart_q[i] <= slot_d[i].restart;
        waiting_q[i] <= slot_d[i].waiting;
        phase_q[i] <= slot_d[i].phase;
      end
      quiet_q <= quiet & ~finish;
      free_onehot_q <= (cng_miss && any_free) ? second_free : first_free;
      pending_onehot_q <= pending_choice;
    end
  end

  always_ff @(posedge core_clk) begin
    pending_slot <= slot_index(pending_choice);
  end

  // Queue ids and position counters, written by the events and the walker. The search reads its own
  // copy of the queue ids, which keeps the long wires of the slot outputs off the compares.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (take[i]) begin
        queue_q[i] <= cng_queue;
        queue_search_q[i] <= cng_queue;
      end

      if (started[i]) begin
        ahead_q[i] <= '0;
        ahead_positive[i] <= 1'b0;
        ahead_floor[i] <= 1'b0;
      end else if (walked[i]) begin
        ahead_q[i] <= update_ahead;
        ahead_positive[i] <= update_ahead_positive;
        ahead_floor[i] <= update_ahead_floor;
      end else if (deq_count[i] && !(counting[i] && ahead_floor[i])) begin
        ahead_q[i] <= ahead_less[i];
        ahead_positive[i] <= ahead_positive[i] && !ahead_one[i];
        ahead_floor[i] <= ahead_above_floor[i];
      end

      if (answered[i]) begin
        remaining_q[i] <= update_remaining;
        remaining_nonzero[i] <= update_remaining_nonzero;
      end else if (deq_hit[i] && counting[i]) begin
        remaining_q[i] <= remaining_step[i];
        remaining_nonzero[i] <= remaining_nonzero[i] && !remaining_one[i];
      end

      if (started[i]) begin
        counted_q[i] <= '0;
        counted_nonzero[i] <= 1'b0;
      end else if (answered[i]) begin
        counted_q[i] <= POSITION_W'(enq_add[i]);
        counted_nonzero[i] <= enq_add[i];
      end else if (deq_count[i]) begin
        counted_q[i] <= counted_step[i];
        counted_nonzero[i] <= counted_step_nonzero[i];
      end else if (enq_count[i]) begin
        counted_q[i] <= counted_more[i];
        counted_nonzero[i] <= !counted_full[i];
      end
    end
  end

  // Give the walker the counters of the slot it answers the cycle after next, as they will stand
  // then, so that its plan starts from registers
  always_comb begin
    select_onehot = '0;
    select_onehot[select_slot] = 1'b1;
    select_queue_now = '0;
    select_ahead_now = '0;
    select_remaining_now = '0;
    select_window_now = '0;
    for (int i = 0; i < SLOTS; i++) begin
      select_queue_now = select_queue_now | (queue_q[i] & {QUEUE_W{select_onehot[i]}});
      select_ahead_now = select_ahead_now | (ahead_q[i] & {(POSITION_W+1){select_onehot[i]}});
      select_remaining_now = select_remaining_now | (remaining_q[i] & {POSITION_W{select_onehot[i]}});
      select_window_now = select_window_now | (counted_q[i][2:0] & {3{select_onehot[i]}});
    end
  end

  // Step the selected slot's counters after the selection, as its own dequeue would
  assign select_free = |(select_onehot & free_onehot_q);
  assign select_pending = |(select_onehot & pending_onehot_q);
  assign select_counting = |(select_onehot & counting);
  assign select_floor = |(select_onehot & ahead_floor);
  assign select_original = |(select_onehot & remaining_nonzero);
  assign select_from_counted = |(select_onehot & from_counted);
  assign select_ahead_step = (select_counting && select_floor) ? select_ahead_now : take_one(select_ahead_now);
  assign select_remaining_step = select_original ? POSITION_W'(take_one({1'b0, select_remaining_now})) : '0;
  assign select_window_more = select_window_now + 1'b1;
  assign select_window_less = select_window_now - 1'b1;

  assign select_take = cng_miss && select_free;
  assign select_started = takein_fire && select_pending;
  assign select_walked = update_valid && (update_slot == select_slot);
  assign select_answered = select_walked && update_head;
  assign select_deq_count = |(select_onehot & deq_count);
  assign select_deq_counting = |(select_onehot & deq_hit & counting);
  assign select_enq_add = |(select_onehot & enq_add);
  assign select_enq_count = |(select_onehot & enq_count);

  always_comb begin
    if (select_enq_count) begin
      select_window_step = select_from_counted ? select_window_now : select_window_more;
    end else begin
      select_window_step = select_from_counted ? select_window_less : select_window_now;
    end
  end

  always_ff @(posedge core_clk) begin
    select_onehot_q <= select_onehot;
    select_queue <= select_take ? cng_queue : select_queue_now;

    if (select_started) begin
      select_ahead <= '0;
    end else if (select_walked) begin
      select_ahead <= update_ahead;
    end else if (select_deq_count) begin
      select_ahead <= select_ahead_step;
    end else begin
      select_ahead <= select_ahead_now;
    end

    if (select_answered) begin
      select_remaining <= update_remaining;
    end else if (select_deq_counting) begin
      select_remaining <= select_remaining_step;
    end else begin
      select_remaining <= select_remaining_now;
    end

    if (select_started) begin
      select_window <= '0;
    end else if (select_answered) begin
      select_window <= 3'(select_enq_add);
    end else if (select_deq_count) begin
      select_window <= select_window_step;
    end else if (select_enq_count) begin
      select_window <= select_window_more;
    end else begin
      select_window <= select_window_now;
    end
  end

  // Start the drain of the slot answered next from its registered queue, which is quicker than
  // picking its bit of drain_start
  assign select_drain_start = cng_valid && !cng_set && (cng_queue == select_queue)
                            && (|(select_onehot_q & occupied_q & ~draining_q));

  // Lane registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enq_update_valid <= 1'b0;
      deq_update_valid <= 1'b0;
      final_valid <= 1'b0;
      cng_dropped <= 1'b0;
    end else begin
      enq_update_valid <= |enq_add;
      deq_update_valid <= core_active && (|(deq_hit & subtract_ready));
      final_valid <= (|(finish & final_report)) && !restart_all && core_active;
      cng_dropped <= cng_miss && !any_free;
    end
  end

  // Keep each lane's slot one-hot beside its number for the drain end; at most one slot hits
  always_ff @(posedge core_clk) begin
    enq_update_slot <= slot_index(enq_hit);
    enq_update_onehot <= enq_hit;
    deq_update_slot <= slot_index(deq_hit);
    deq_update_onehot <= deq_hit;
    update_stamp <= stamp;
    final_slot <= slot_index(finish);
    enq_update_key <= enq_key;
    enq_update_delta <= DELTA_W'(enq_len);
    deq_update_key <= deq_key;
    deq_update_delta <= -DELTA_W'(deq_len);
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_queue[i*QUEUE_W +: QUEUE_W] = queue_q[i];
    end
  end

  // Drive the slot outputs from a copy of the occupied bits, away from the search
  assign slot_occupied = occupied_out_q;

  // Check the position invariants out of reset
  assert property (@(posedge core_clk) disable iff (!core_reset_n) (enq_hit & (enq_hit - 1'b1)) == '0)
    else $error("two slots hold the enqueue's queue");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) (deq_hit & (deq_hit - 1'b1)) == '0)
    else $error("two slots hold the dequeue's queue");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) (cng_hit & (cng_hit - 1'b1)) == '0)
    else $error("two slots hold the flag's queue");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !takein_fire || ((|(pending_onehot_q & waiting_q)) && !restart_all && core_active))
    else $error("take-in without a pending slot");

  for (genvar i = 0; i < SLOTS; i++) begin : g_check
    assert property (@(posedge core_clk) disable iff (!core_reset_n) !(counting[i] && enq_add[i] && (counted_q[i] == '1)))
      else $error("added count overflow");
    assert property (@(posedge core_clk) disable iff (!core_reset_n) !(looking[i] && deq_hit[i] && (ahead_q[i] == AHEAD_FLOOR)))
      else $error("window dequeue count overflow");
    assert property (@(posedge core_clk) disable iff (!core_reset_n) !select_onehot_q[i] || (select_drain_start == drain_start[i]))
      else $error("drain start of the answered slot differs from the slot's own");
    assert property (@(posedge core_clk) disable iff (!core_reset_n) waiting_q[i] == (occupied_q[i] && !draining_q[i] && (phase_q[i] == PHASE_PENDING)))
      else $error("waiting slot out of step with its state");
    assert property (@(posedge core_clk) disable iff (!core_reset_n) !counting[i]
                     || ((ahead_positive[i] == (!ahead_q[i][POSITION_W] && (ahead_q[i] != '0)))
                         && (ahead_floor[i] == (ahead_q[i] == AHEAD_FLOOR))
                         && (remaining_nonzero[i] == (remaining_q[i] != '0))
                         && (counted_nonzero[i] == (counted_q[i] != '0))))
      else $error("counter tests out of step with the counters");
  end

endmodule
