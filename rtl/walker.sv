// Walk contexts and link port
module walker
  import occ_pkg::*;
#(
  parameter int POSITION_W = 16
) (
  input  logic                          core_clk,
  // The reset clears the request register asynchronously and the rest synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                          core_reset_n,
  /* verilator lint_on SYNCASYNCNET */

  // Unit inputs ahead of the south input register
  input  logic                          accepting,
  input  logic                          pin_core_active,
  input  logic                          pin_restart_all,
  input  logic                          pin_deq_valid,
  input  logic [QUEUE_W-1:0]            pin_deq_queue,
  input  logic                          pin_cng_valid,
  input  logic                          pin_cng_set,
  input  logic [QUEUE_W-1:0]            pin_cng_queue,
  input  logic [15:0]                   pin_rsp_length,
  input  logic                          pin_rsp_last,

  // South input register
  input  logic                          core_active,
  input  logic                          restart_all,
  input  logic                          enq_valid,
  input  logic [QUEUE_W-1:0]            enq_queue,
  input  logic                          deq_valid,
  input  logic [QUEUE_W-1:0]            deq_queue,
  input  logic                          cng_valid,
  input  logic                          cng_set,
  input  logic [QUEUE_W-1:0]            cng_queue,
  input  logic                          rsp_valid,
  input  logic [PTR_W-1:0]              rsp_ptr,
  input  logic [KEY_W-1:0]              rsp_data,
  input  logic [LEN_W-1:0]              rsp_len,

  // Slot table
  input  logic                          pending_valid_next,
  input  logic [SLOT_W-1:0]             pending_slot,
  input  logic [QUEUE_W-1:0]            pending_queue_next,
  input  logic [SLOTS-1:0]              drain_start,
  input  logic                          select_drain_start,
  output logic [SLOT_W-1:0]             select_slot,
  input  logic [QUEUE_W-1:0]            select_queue,
  input  logic signed [POSITION_W:0]    select_ahead,
  input  logic [2:0]                    select_window,
  input  logic [POSITION_W-1:0]         select_remaining,
  output logic                          takein_fire,
  output logic                          update_valid,
  output logic [SLOT_W-1:0]             update_slot,
  output logic                          update_head,
  output logic signed [POSITION_W:0]    update_ahead,
  output logic [POSITION_W-1:0]         update_remaining,
  output logic [SLOTS-1:0]              outstanding,
  input  logic [SLOTS*QUEUE_W-1:0]      slot_queue,

  // Refresh probes
  input  logic                          refresh_request_valid,
  input  logic [SLOT_W-1:0]             refresh_slot,
  input  logic [KEY_W-1:0]              refresh_key,
  output logic                          refresh_taken,

  // Walk lane
  output logic                          walk_update_valid,
  output logic [SLOT_W-1:0]             walk_update_slot,
  output logic [KEY_W-1:0]              walk_update_key,
  output logic [DELTA_W-1:0]            walk_update_delta,

  // Link request
  output logic                          lnk_req_valid,
  output logic                          lnk_req_head,
  output logic [PTR_W-1:0]              lnk_req_addr,

  output logic                          descriptor_done,
  output logic                          walk_active
);

  localparam int CONTEXT_W = 2;
  localparam int TAGS = LINK_LATENCY;
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_RELOOK = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [2:0] PROBE_IDLE = 3'd0;
  localparam logic [2:0] PROBE_PICKED = 3'd1;
  localparam logic [2:0] PROBE_LOOKUP = 3'd2;
  localparam logic [2:0] PROBE_READ = 3'd3;
  localparam logic [2:0] PROBE_WAIT = 3'd4;

  // Probe pass reads are spaced so that their keys take at most one probe slot in eight
  localparam int PROBE_SPACING = 16;

  function automatic logic [SLOT_W-1:0] lowest_slot(input logic [SLOTS-1:0] mask);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (mask[s]) begin
        index = SLOT_W'(s);
      end
    end
    return index;
  endfunction

  // Tag pipeline, one stage per link cycle
  logic                          tag_valid_q [TAGS];
  logic [1:0]                    tag_kind_q [TAGS];
  logic [CONTEXT_W-1:0]          tag_context_q [TAGS];
  logic [SLOT_W-1:0]             tag_slot_q [TAGS];
  logic                          tag_cancel_q [TAGS];
  logic                          tag_probe_q [TAGS];
  logic                          tag_cancel_d [TAGS-1];
  logic [SLOTS-1:0]              outstanding_d;

  // Response and the plan made for it one cycle ahead
  logic                          rsp_tag_q;
  logic                          rsp_probe_q;
  logic                          probe_live_q;
  logic [1:0]                    rsp_kind_q;
  logic [CONTEXT_W-1:0]          rsp_context_q;
  logic [SLOT_W-1:0]             rsp_slot_q;
  logic [SLOT_W-1:0]             lane_slot_q;
  logic signed [POSITION_W:0]    rsp_step_q [3];
  logic [POSITION_W-1:0]         rsp_left_q [3];
  logic                          rsp_deq_now_q;
  logic [2:0]                    rsp_window_q;
  logic [5:0]                    rsp_offset_q;
  logic                          rsp_deq_q;
  logic                          live_q;
  logic                          read_q;
  logic                          relook_q;
  logic                          walk_add_q;
  logic                          send_valid_q;
  logic                          send_head_q;
  logic                          send_read_q;
  logic                          send_pending_q;
  logic                          send_probe_q;
  logic [PTR_W-1:0]              other_address_q;
  logic [QUEUE_W-1:0]            takein_queue_q;

  // Contexts
  logic [CONTEXTS-1:0]           busy_q;
  logic [CONTEXTS-1:0]           busy_d;
  logic [POSITION_W-1:0]         span_q [CONTEXTS];
  logic [POSITION_W-1:0]         span_d [CONTEXTS];
  logic [CONTEXT_W-1:0]          idle_context_q;

  // This cycle's answer
  logic                          read_answer;
  logic [15:0]                   head_length;
  logic [POSITION_W-1:0]         head_total;
  logic [5:0]                    head_offset;
  logic [POSITION_W-1:0]         head_remaining;
  logic signed [POSITION_W:0]    answer_step;
  logic [POSITION_W-1:0]         answer_left;
  logic [POSITION_W-1:0]         rsp_span;
  logic [SLOT_W-1:0]             new_slot;

  // Probe pass
  logic [SLOTS-1:0]              walked_q;
  logic [SLOTS-1:0]              walked_d;
  logic [2:0]                    probe_state_q;
  logic [SLOT_W-1:0]             probe_slot_q;
  logic [QUEUE_W-1:0]            probe_queue_q;
  logic [PTR_W-1:0]              probe_pointer_q;
  logic [15:0]                   probe_left_q;
  logic [$clog2(PROBE_SPACING)-1:0] probe_spacing_q;
  logic signed [POSITION_W:0]    probe_lead_q;
  logic signed [POSITION_W:0]    lead_up_now;
  logic signed [POSITION_W:0]    lead_down_now;
  logic                          lead_negative;
  logic                          lead_zero;
  logic                          lead_one;
  logic                          probe_overtaken;
  logic                          probe_at_head;
  logic                          probe_unwalked_q;
  logic                          probe_marked_q;
  logic [SLOTS-1:0]              probe_above_q;
  logic [SLOT_W-1:0]             probe_next_slot;
  logic [SLOT_W-1:0]             probe_pick_q;
  logic                          probe_any_q;
  logic                          probe_slot_ok;
  logic                          probe_drain_now;
  logic                          probe_deq_now;
  logic                          probe_deq_next;
  logic                          probe_cycle_free;
  logic                          probe_answer;
  logic                          probe_more;
  logic                          probe_read_want;
  logic                          probe_candidate;
  logic                          probe_read_candidate;
  logic                          probe_go;
  logic                          probe_key;
  logic                          probe_unwalked;
  logic [PTR_W-1:0]              probe_address;

  // Next cycle's answer
  logic                          next_valid;
  logic                          next_probe;
  logic                          answer_kept;
  logic                          probe_live_next;
  logic [1:0]                    next_kind;
  logic [CONTEXT_W-1:0]          next_context;
  logic                          next_read;
  logic                          deq_now;
  logic                          enq_now;
  logic                          deq_next;
  logic                          clear_next;
  logic                          clear_any_next;
  logic                          active_next;
  logic                          live_next;
  logic                          ahead_negative;
  logic                          ahead_zero;
  logic                          ahead_one;
  logic                          ahead_minus_one;
  logic                          remaining_zero;
  logic                          remaining_one;
  logic                          remaining_two;
  logic [2:0]                    plan_behind;
  logic [2:0]                    plan_behind_two;
  logic [2:0]                    plan_past;
  logic [1:0]                    head_more;
  logic                          head_long;
  logic [1:0]                    plan_read;
  logic [1:0]                    plan_relook;
  logic [1:0]                    plan_answer;
  logic [1:0]                    pin_behind;
  logic [1:0]                    pin_behind_two;
  logic [1:0]                    pin_past;
  logic [5:0]                    pin_limit [2];
  logic                          behind;
  logic                          go_next;
  logic                          span_end;
  logic                          final_position;
  logic [5:0]                    window_end;
  logic [5:0]                    head_limit [4];
  logic                          length_small;
  logic                          read_next;
  logic                          relook_next;
  logic                          answer_next;
  logic                          takein_free;
  logic                          takein_ready;
  logic                          takein_next;
  logic signed [POSITION_W:0]    step_base;

  // Send the request planned last cycle. The address selects have registers of their own and fan
  // out after them, in the output budget, so that the plan's late decisions drive few loads. A
  // re-lookup and a probe pass request share one address register, because a probe pass request
  // goes only in a cycle that no walk answer plans.
  assign lnk_req_valid = send_valid_q;
  assign lnk_req_head = send_head_q;
  assign lnk_req_addr = send_read_q ? rsp_ptr : (send_pending_q ? PTR_W'(takein_queue_q) : other_address_q);
  assign takein_fire = send_pending_q;

  // Take this cycle's answer; the dequeue on the pins last cycle, kept in a register, takes one
  // more position off the counters planned then
  assign read_answer = rsp_tag_q && (rsp_kind_q == KIND_READ);
  assign head_length = rsp_data[15:0];
  assign head_total = POSITION_W'(head_length) + POSITION_W'(rsp_window_q);
  assign head_offset = rsp_offset_q - 6'(rsp_deq_q);
  assign head_remaining = POSITION_W'(head_length) + {{(POSITION_W-6){head_offset[5]}}, head_offset};
  assign answer_step = rsp_step_q[32'(rsp_deq_now_q) + 32'(rsp_deq_q)];
  assign answer_left = rsp_left_q[32'(rsp_deq_now_q) + 32'(rsp_deq_q)];

  // Write the walk position back to the slot
  assign update_valid = live_q && ((rsp_kind_q != KIND_RELOOK) || relook_q);
  assign update_slot = rsp_slot_q;
  assign update_head = rsp_kind_q == KIND_LOOKUP;
  assign update_ahead = relook_q ? '0 : answer_step;
  assign update_remaining = head_remaining;

  // Update the contexts
  assign rsp_span = span_q[rsp_context_q];

  always_comb begin
    busy_d = busy_q;
    for (int c = 0; c < CONTEXTS; c++) begin
      span_d[c] = span_q[c];
    end

    if (rsp_tag_q && !rsp_probe_q) begin
      if (read_q) begin
        if (rsp_kind_q == KIND_READ) begin
          span_d[rsp_context_q] = rsp_span - 1'b1;
        end else if (rsp_kind_q == KIND_LOOKUP) begin
          span_d[rsp_context_q] = head_total;
        end
      end else if (relook_q) begin
        span_d[rsp_context_q] = (rsp_kind_q == KIND_LOOKUP) ? head_remaining : answer_left;
      end else begin
        busy_d[rsp_context_q] = 1'b0;
      end
    end

    if (send_pending_q) begin
      busy_d[idle_context_q] = 1'b1;
    end
  end

  // Tag the request
  assign new_slot = send_pending_q ? pending_slot : (send_probe_q ? probe_slot_q : rsp_slot_q);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int s = 0; s < TAGS; s++) begin
        tag_valid_q[s] <= 1'b0;
      end
    end else begin
      tag_valid_q[0] <= lnk_req_valid;
      for (int s = 1; s < TAGS; s++) begin
        tag_valid_q[s] <= tag_valid_q[s-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_pending_q || (send_probe_q && lnk_req_head)) begin
      tag_kind_q[0] <= KIND_LOOKUP;
      tag_context_q[0] <= idle_context_q;
    end else if (send_probe_q) begin
      tag_kind_q[0] <= KIND_READ;
      tag_context_q[0] <= rsp_context_q;
    end else begin
      tag_kind_q[0] <= lnk_req_head ? KIND_RELOOK : KIND_READ;
      tag_context_q[0] <= rsp_context_q;
    end
    tag_slot_q[0] <= new_slot;
    tag_cancel_q[0] <= 1'b0;
    tag_probe_q[0] <= send_probe_q;
    for (int s = 1; s < TAGS; s++) begin
      tag_probe_q[s] <= tag_probe_q[s-1];
      tag_kind_q[s] <= tag_kind_q[s-1];
      tag_context_q[s] <= tag_context_q[s-1];
      tag_slot_q[s] <= tag_slot_q[s-1];
      tag_cancel_q[s] <= tag_cancel_d[s-1];
    end
  end

  // Cancel requests whose slot drains or restarts
  always_comb begin
    for (int s = 0; s < TAGS - 1; s++) begin
      tag_cancel_d[s] = tag_cancel_q[s] || drain_start[tag_slot_q[s]] || restart_all || !core_active;
    end
  end

  // Mark the slots that will have a request in flight or an answer in hand next cycle: every
  // tag moves one stage on, the last one into the response register
  always_comb begin
    outstanding_d = '0;
    for (int s = 0; s < TAGS; s++) begin
      if (tag_valid_q[s]) begin
        outstanding_d[tag_slot_q[s]] = 1'b1;
      end
    end
    if (lnk_req_valid) begin
      outstanding_d[new_slot] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_d;
    end
  end

  // Plan next cycle's request now, from the answer and event pins and the answering slot's
  // counters, which the slot table registered for it a cycle earlier
  assign next_valid = tag_valid_q[TAGS-1] && !tag_probe_q[TAGS-1];
  assign next_probe = tag_valid_q[TAGS-1] && tag_probe_q[TAGS-1];
  assign next_kind = tag_kind_q[TAGS-1];
  assign next_context = tag_context_q[TAGS-1];
  assign next_read = next_kind == KIND_READ;
  assign select_slot = tag_slot_q[TAGS-2];

  // Match its queue against this cycle's and next cycle's events
  assign deq_now = deq_valid && (deq_queue == select_queue);
  assign enq_now = enq_valid && (enq_queue == select_queue);
  assign deq_next = accepting && pin_deq_valid && (pin_deq_queue == select_queue);
  assign clear_next = accepting && pin_cng_valid && !pin_cng_set && (pin_cng_queue == select_queue);
  assign clear_any_next = accepting && pin_cng_valid && !pin_cng_set;
  assign active_next = pin_core_active && !pin_restart_all;

  // Count the answer unless its walk has ended; a clear of the same cycle comes after it and
  // only stops the next request. The slot table starts the answered slot's drain on its own.
  assign answer_kept = !(tag_cancel_q[TAGS-1] || select_drain_start || restart_all || !core_active) && active_next;
  assign live_next = next_valid && answer_kept;
  assign probe_live_next = next_probe && answer_kept;
  assign go_next = live_next && !clear_next;

  // Compare the walk with the dequeues of both cycles
  assign ahead_negative = select_ahead[POSITION_W];
  assign ahead_zero = select_ahead == '0;
  assign ahead_one = select_ahead == (POSITION_W+1)'(1);
  assign ahead_minus_one = &select_ahead;
  assign remaining_zero = select_remaining == '0;
  assign remaining_one = select_remaining == POSITION_W'(1);
  assign remaining_two = select_remaining == POSITION_W'(2);

  // Test the walk against each count of dequeues over both cycles (none, one, two)
  assign plan_behind[0] = ahead_negative;
  assign plan_behind_two[0] = ahead_negative && !ahead_minus_one;
  assign plan_past[0] = remaining_zero;
  assign plan_behind[1] = ahead_negative || ahead_zero;
  assign plan_behind_two[1] = ahead_negative;
  assign plan_past[1] = remaining_zero || remaining_one;
  assign plan_behind[2] = ahead_negative || ahead_zero || ahead_one;
  assign plan_behind_two[2] = ahead_negative || ahead_zero;
  assign plan_past[2] = remaining_zero || remaining_one || remaining_two;

  assign span_end = span_q[next_context] <= POSITION_W'(1);
  assign final_position = pin_rsp_last || span_end;

  // Compare the head answer's boundary with the window's dequeues. The limits for each net count
  // of this cycle's enqueue and both cycles' dequeues (-1 to 2) come from registers, and the
  // registered compares pick one for each outcome of the pin dequeue before the pin length is seen.
  assign window_end = {3'b000, select_window} + {select_ahead[4], select_ahead[4:0]};
  assign length_small = pin_rsp_length[15:3] == '0;

  always_comb begin
    for (int net = 0; net < 4; net++) begin
      head_limit[net] = 6'(net) - 6'd1 - window_end;
    end
    for (int pin = 0; pin < 2; pin++) begin
      pin_limit[pin] = head_limit[32'(deq_now) + pin + 1 - 32'(enq_now)];
      pin_behind[pin] = plan_behind[32'(deq_now) + pin];
      pin_behind_two[pin] = plan_behind_two[32'(deq_now) + pin];
      pin_past[pin] = plan_past[32'(deq_now) + pin];
      head_more[pin] = (pin_rsp_length[2:0] != '0) && (pin_limit[pin][5] || ({2'b00, pin_rsp_length[2:0]} > pin_limit[pin][4:0]));
    end
  end

  // Plan the context's next request: read on, look the head up again, or end. Whether the answer
  // asks for any request is formed on its own, because the request valid and the take-in wait
  // only for that. A head answer of eight or more always ends beyond the window, so that test of
  // the late length pins joins the plan last.
  always_comb begin
    for (int pin = 0; pin < 2; pin++) begin
      case (next_kind)
        KIND_READ: begin
          plan_read[pin] = !final_position && !pin_behind_two[pin];
          plan_relook[pin] = !final_position && pin_behind_two[pin] && !pin_past[pin];
          plan_answer[pin] = !final_position && !(pin_behind_two[pin] && pin_past[pin]);
        end
        KIND_RELOOK: begin
          plan_read[pin] = !pin_behind[pin];
          plan_relook[pin] = pin_behind[pin] && !pin_past[pin];
          plan_answer[pin] = !(pin_behind[pin] && pin_past[pin]);
        end
        default: begin
          plan_read[pin] = head_more[pin] && !pin_behind[pin];
          plan_relook[pin] = head_more[pin] && pin_behind[pin];
          plan_answer[pin] = head_more[pin];
        end
      endcase
    end
  end

  assign behind = pin_behind[deq_next];
  assign head_long = (next_kind == KIND_LOOKUP) && !length_small;
  assign read_next = go_next && (head_long ? !behind : plan_read[deq_next]);
  assign relook_next = go_next && (head_long ? behind : plan_relook[deq_next]);
  assign answer_next = go_next && (head_long || plan_answer[deq_next]);

  // Give a port cycle that no answer needs to a take-in, on an idle context. Hold the take-in while
  // any clear flag is at the pins, because its queue comes too late from the slot table to be
  // compared with the flag; a clear flag delays a take-in by one port cycle at most.
  assign takein_free = pending_valid_next && !(&busy_d) && active_next;
  assign takein_ready = takein_free && !clear_any_next;
  assign takein_next = !clear_any_next && (takein_free && !answer_next);

  // Step the counters for each count of dequeues; the count picks one after the register
  assign step_base = select_ahead + (POSITION_W+1)'(next_read);

  // The request register drives the port directly, so it keeps an asynchronous reset to hold
  // lnk_req_valid low from the moment the core reset is asserted
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      send_valid_q <= 1'b0;
    end else begin
      send_valid_q <= answer_next || takein_ready || probe_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rsp_tag_q <= 1'b0;
      rsp_probe_q <= 1'b0;
      probe_live_q <= 1'b0;
      live_q <= 1'b0;
      read_q <= 1'b0;
      relook_q <= 1'b0;
      walk_add_q <= 1'b0;
      send_head_q <= 1'b1;
      send_read_q <= 1'b0;
      send_pending_q <= 1'b0;
      send_probe_q <= 1'b0;
      busy_q <= '0;
      idle_context_q <= '0;
      walk_active <= 1'b0;
    end else begin
      rsp_tag_q <= tag_valid_q[TAGS-1];
      rsp_probe_q <= next_probe;
      probe_live_q <= probe_live_next;
      live_q <= live_next;
      read_q <= read_next;
      relook_q <= relook_next;
      walk_add_q <= live_next && next_read && !behind;
      send_head_q <= !read_next && (takein_ready || !probe_read_candidate);
      send_read_q <= read_next;
      send_pending_q <= takein_next;
      send_probe_q <= probe_go && !takein_ready;
      busy_q <= busy_d;
      idle_context_q <= '0;
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (!busy_d[c]) begin
          idle_context_q <= CONTEXT_W'(c);
        end
      end
      walk_active <= |busy_d;
    end
  end

  always_ff @(posedge core_clk) begin
    takein_queue_q <= pending_queue_next;
    other_address_q <= next_valid ? PTR_W'(select_queue) : probe_address;
    rsp_kind_q <= next_kind;
    rsp_context_q <= next_context;
    rsp_slot_q <= tag_slot_q[TAGS-1];
    lane_slot_q <= tag_slot_q[TAGS-1];
    rsp_deq_q <= deq_next;
    rsp_deq_now_q <= deq_now;
    rsp_step_q[0] <= step_base;
    rsp_step_q[1] <= step_base - (POSITION_W+1)'(1);
    rsp_step_q[2] <= step_base - (POSITION_W+1)'(2);
    rsp_left_q[0] <= select_remaining;
    rsp_left_q[1] <= remaining_zero ? '0 : select_remaining - POSITION_W'(1);
    rsp_left_q[2] <= (remaining_zero || remaining_one) ? '0 : select_remaining - POSITION_W'(2);
    rsp_window_q <= select_window + 3'(enq_now);
    rsp_offset_q <= window_end + 6'(enq_now) - 6'(deq_now);
    for (int c = 0; c < CONTEXTS; c++) begin
      span_q[c] <= span_d[c];
    end
  end

  // Put an added descriptor or a probe pass key, or else a refresh probe, on the walk lane. A probe
  // pass answer holds the link cycle of a walk answer, so it never displaces an added descriptor.
  assign refresh_taken = refresh_request_valid && core_active && !read_answer;
  assign probe_key = probe_live_q && (rsp_kind_q == KIND_READ);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      walk_update_valid <= 1'b0;
      descriptor_done <= 1'b0;
    end else begin
      walk_update_valid <= walk_add_q || probe_key || refresh_taken;
      descriptor_done <= read_answer && live_q;
    end
  end

  always_ff @(posedge core_clk) begin
    walk_update_slot <= read_answer ? lane_slot_q : refresh_slot;
    walk_update_key <= read_answer ? rsp_data : refresh_key;
    walk_update_delta <= (read_answer && !rsp_probe_q) ? DELTA_W'(rsp_len) : '0;
  end

  // Mark the slots whose walk has ended while they count. A drain, a take-in, a restart or a
  // sampling disable takes the mark away.
  always_comb begin
    walked_d = walked_q;
    if (rsp_tag_q && !rsp_probe_q && live_q && !read_q && !relook_q) begin
      walked_d[lane_slot_q] = 1'b1;
    end
    if (send_pending_q) begin
      walked_d[pending_slot] = 1'b0;
    end
    walked_d = walked_d & ~drain_start;
    if (restart_all || !core_active) begin
      walked_d = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      walked_q <= '0;
      probe_marked_q <= 1'b0;
    end else begin
      walked_q <= walked_d;
      probe_marked_q <= walked_q[probe_slot_q] && !probe_drain_now && !restart_all && core_active
                     && !(send_pending_q && (pending_slot == probe_slot_q));
    end
  end

  // Pick the next marked slot above the last one probed, else the lowest, a cycle ahead. A pick
  // that lost its mark meanwhile is dropped at its lookup.
  assign probe_next_slot = (|(walked_q & probe_above_q)) ? lowest_slot(walked_q & probe_above_q) : lowest_slot(walked_q);

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      probe_above_q[s] <= SLOT_W'(s) > probe_slot_q;
    end
    probe_pick_q <= probe_next_slot;
    probe_any_q <= |walked_q;
  end

  // Follow the dequeues of the probed queue. The lead is the next index to read less the dequeues
  // counted from the lookup's port cycle up to two cycles ago; the registered and the pin dequeue
  // take off the rest.
  assign probe_deq_now = deq_valid && (deq_queue == probe_queue_q);
  assign probe_deq_next = accepting && pin_deq_valid && (pin_deq_queue == probe_queue_q);
  assign probe_drain_now = cng_valid && !cng_set && (cng_queue == probe_queue_q);
  assign lead_negative = probe_lead_q[POSITION_W];
  assign lead_zero = probe_lead_q == '0;
  assign lead_one = probe_lead_q == (POSITION_W+1)'(1);
  assign probe_overtaken = lead_negative || (probe_deq_now && lead_zero);
  assign probe_at_head = probe_deq_now ? lead_one : lead_zero;
  assign lead_up_now = probe_lead_q + (POSITION_W+1)'(1);
  assign lead_down_now = probe_lead_q - (POSITION_W+1)'(1);

  // Give the probe pass a port cycle only while fewer than four walks are active and no walk answer
  // is planned. A take-in that is ready takes the cycle instead, so the probe pass never delays a
  // walk or a take-in.
  assign probe_slot_ok = probe_marked_q && !probe_drain_now;
  assign probe_cycle_free = !next_valid && !(&busy_d) && active_next && !send_probe_q;

  // Read on from a probe pass read answer in its own cycle, or later from the kept pointer
  assign probe_answer = rsp_tag_q && rsp_probe_q && probe_live_q;
  assign probe_more = probe_answer && (rsp_kind_q == KIND_READ) && (probe_left_q != '0);
  assign probe_read_want = ((probe_state_q == PROBE_READ) && (probe_left_q != '0) && !probe_unwalked_q) || probe_more;
  assign probe_read_candidate = probe_cycle_free && probe_slot_ok && probe_read_want && !probe_overtaken
                             && (probe_spacing_q == '0);
  assign probe_candidate = probe_read_candidate || (probe_cycle_free && probe_slot_ok && (probe_state_q == PROBE_LOOKUP));

  // Hold a read of the position that the pin dequeue removes, and any request while a clear flag
  // is at the pins, whichever queue it names
  assign probe_go = probe_candidate && !clear_any_next && !(probe_read_candidate && probe_at_head && probe_deq_next);
  assign probe_address = (probe_state_q == PROBE_LOOKUP) ? PTR_W'(probe_queue_q)
                       : ((probe_state_q == PROBE_WAIT) ? rsp_ptr : probe_pointer_q);

  // Skip a slot whose boundary was never walked to (a take-in that found the queue empty), because
  // its positions below the boundary were never counted
  assign probe_unwalked = (rsp_left_q[0] != '0) && (rsp_step_q[0] < $signed({1'b0, rsp_left_q[0]}));

  // Step the probe pass: pick a slot, look its head up, then read each position the lookup counted
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      probe_state_q <= PROBE_IDLE;
      probe_slot_q <= '0;
      probe_spacing_q <= '0;
    end else begin
      if (send_probe_q && !lnk_req_head) begin
        probe_spacing_q <= ($clog2(PROBE_SPACING))'(PROBE_SPACING - 2);
      end else if (probe_spacing_q != '0) begin
        probe_spacing_q <= probe_spacing_q - 1'b1;
      end

      case (probe_state_q)
        PROBE_IDLE: begin
          if (probe_any_q) begin
            probe_state_q <= PROBE_PICKED;
            probe_slot_q <= probe_pick_q;
          end
        end
        PROBE_PICKED: begin
          probe_state_q <= PROBE_LOOKUP;
        end
        PROBE_LOOKUP, PROBE_READ: begin
          if (send_probe_q) begin
            probe_state_q <= PROBE_WAIT;
          end else if (!probe_slot_ok || (probe_state_q == PROBE_READ && (probe_overtaken || probe_unwalked_q))) begin
            probe_state_q <= PROBE_IDLE;
          end
        end
        default: begin
          if (rsp_tag_q && rsp_probe_q) begin
            if (rsp_kind_q == KIND_LOOKUP) begin
              probe_state_q <= (probe_live_q && (head_length != '0)) ? PROBE_READ : PROBE_IDLE;
            end else begin
              probe_state_q <= probe_more ? PROBE_READ : PROBE_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (probe_state_q == PROBE_IDLE) begin
      probe_queue_q <= slot_queue[probe_pick_q*QUEUE_W +: QUEUE_W];
    end
    if (send_probe_q && lnk_req_head) begin
      probe_lead_q <= '0;
    end else if (send_probe_q != probe_deq_now) begin
      probe_lead_q <= send_probe_q ? lead_up_now : lead_down_now;
    end
    if (probe_live_q && (rsp_kind_q == KIND_LOOKUP)) begin
      probe_left_q <= head_length;
      probe_unwalked_q <= probe_unwalked;
    end else if (send_probe_q && !lnk_req_head) begin
      probe_left_q <= probe_left_q - 1'b1;
    end
    if (rsp_tag_q && rsp_probe_q) begin
      probe_pointer_q <= rsp_ptr;
    end
  end

  // Check the link protocol and the window arithmetic out of reset
  assert property (@(posedge core_clk) disable iff (!core_reset_n) rsp_valid == rsp_tag_q)
    else $error("link response out of step with its request");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !(live_next && (next_kind == KIND_LOOKUP)) || ((select_ahead <= 0) && (select_ahead >= -5) && (select_window <= 3'd5)))
    else $error("take-in window longer than the link loop");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !(live_next && next_read) || (select_ahead >= -5))
    else $error("descriptor answered after more than one loop of dequeues");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !(live_q && (rsp_kind_q == KIND_LOOKUP)) || ((({2'b00, head_length} + {{12{head_offset[5]}}, head_offset}) & 18'h20000) == '0))
    else $error("more dequeues than positions in the window");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !(live_q && (rsp_kind_q == KIND_LOOKUP)) || (head_length <= 16'h8000))
    else $error("queue longer than the link memory");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !rsp_tag_q || rsp_probe_q || busy_q[rsp_context_q])
    else $error("answer for an idle context");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !send_pending_q || !busy_q[idle_context_q])
    else $error("take-in on a busy context");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !lnk_req_valid || !drain_start[new_slot])
    else $error("request for a slot whose drain starts in its port cycle");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !(rsp_tag_q && rsp_probe_q) || (probe_state_q == PROBE_WAIT))
    else $error("probe pass answer without a probe request");

endmodule
