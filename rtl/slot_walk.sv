// Intake, slot table and walker
module slot_walk
  import occ_pkg::*;
(
  input  logic                       core_clk,
  // The reset clears the request register asynchronously and the rest synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                       core_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                       accepting,
  input  logic                       core_active,
  input  logic                       restart_all,
  input  logic [SLOTS-1:0]           probe_busy,

  // South events
  input  logic                       enq_valid,
  input  logic [QUEUE_W-1:0]         enq_queue,
  input  logic [KEY_W-1:0]           enq_key,
  input  logic [LEN_W-1:0]           enq_len,
  input  logic                       deq_valid,
  input  logic [QUEUE_W-1:0]         deq_queue,
  input  logic [KEY_W-1:0]           deq_key,
  input  logic [LEN_W-1:0]           deq_len,
  input  logic                       cng_valid,
  input  logic                       cng_set,
  input  logic [QUEUE_W-1:0]         cng_queue,

  // Link port
  output logic                       lnk_req_valid,
  output logic                       lnk_req_head,
  output logic [PTR_W-1:0]           lnk_req_addr,
  input  logic                       lnk_rsp_valid,
  input  logic [PTR_W-1:0]           lnk_rsp_ptr,
  input  logic [KEY_W-1:0]           lnk_rsp_data,
  input  logic [LEN_W-1:0]           lnk_rsp_len,
  input  logic                       lnk_rsp_last,

  // Refresh probes from the candidate unit
  input  logic                       refresh_request_valid,
  input  logic [SLOT_W-1:0]          refresh_slot,
  input  logic [KEY_W-1:0]           refresh_key,
  output logic                       refresh_taken,

  // Update lanes
  output logic [LANES-1:0]           upd_valid,
  output logic [LANES*SLOT_W-1:0]    upd_slot,
  output logic [LANES*KEY_W-1:0]     upd_key,
  output logic [LANES*DELTA_W-1:0]   upd_delta,
  output logic [STAMP_W-1:0]         upd_stamp,

  // Slots and status
  output logic [SLOTS*QUEUE_W-1:0]   slot_queue,
  output logic [SLOTS-1:0]           slot_occupied,
  output logic                       final_valid,
  output logic [SLOT_W-1:0]          final_slot,
  output logic [1:0]                 events_taken,
  output logic                       cng_dropped,
  output logic                       descriptor_done,
  output logic                       walk_active
);

  localparam int POSITION_W = 16;
  localparam int SEARCH_COPIES = 2;

  logic                       in_enq_valid;
  logic [QUEUE_W-1:0]         in_enq_queue;
  logic [KEY_W-1:0]           in_enq_key;
  logic [LEN_W-1:0]           in_enq_len;
  logic                       in_deq_valid;
  logic [QUEUE_W-1:0]         in_deq_queue;
  logic [KEY_W-1:0]           in_deq_key;
  logic [LEN_W-1:0]           in_deq_len;
  logic                       in_cng_valid;
  logic                       in_cng_set;
  logic [QUEUE_W-1:0]         in_cng_queue;
  logic [STAMP_W-1:0]         in_stamp;
  logic [SEARCH_COPIES-1:0][QUEUE_W-1:0] in_enq_search;
  logic [SEARCH_COPIES-1:0][QUEUE_W-1:0] in_deq_search;
  logic [SEARCH_COPIES-1:0][QUEUE_W-1:0] in_cng_search;
  logic                       in_core_active;
  logic                       in_restart_all;
  logic                       in_rsp_valid;
  logic [PTR_W-1:0]           in_rsp_ptr;
  logic [KEY_W-1:0]           in_rsp_data;
  logic [LEN_W-1:0]           in_rsp_len;

  logic                       pending_valid_next;
  logic [SLOT_W-1:0]          pending_slot;
  logic [QUEUE_W-1:0]         pending_queue_next;
  logic [SLOTS-1:0]           drain_start;
  logic                       select_drain_start;
  logic [SLOT_W-1:0]          select_slot;
  logic [QUEUE_W-1:0]         select_queue;
  logic signed [POSITION_W:0] select_ahead;
  logic [2:0]                 select_window;
  logic [POSITION_W-1:0]      select_remaining;
  logic                       takein_fire;
  logic                       update_valid;
  logic [SLOT_W-1:0]          update_slot;
  logic                       update_head;
  logic signed [POSITION_W:0] update_ahead;
  logic [POSITION_W-1:0]      update_remaining;
  logic [SLOTS-1:0]           outstanding;

  intake #(
    .SEARCH_COPIES (SEARCH_COPIES)
  ) u_intake (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .accepting     (accepting),
    .core_active   (core_active),
    .restart_all   (restart_all),
    .enq_valid     (enq_valid),
    .enq_queue     (enq_queue),
    .enq_key       (enq_key),
    .enq_len       (enq_len),
    .deq_valid     (deq_valid),
    .deq_queue     (deq_queue),
    .deq_key       (deq_key),
    .deq_len       (deq_len),
    .cng_valid     (cng_valid),
    .cng_set       (cng_set),
    .cng_queue     (cng_queue),
    .lnk_rsp_valid (lnk_rsp_valid),
    .lnk_rsp_ptr   (lnk_rsp_ptr),
    .lnk_rsp_data  (lnk_rsp_data),
    .lnk_rsp_len   (lnk_rsp_len),
    .in_enq_valid  (in_enq_valid),
    .in_enq_queue  (in_enq_queue),
    .in_enq_key    (in_enq_key),
    .in_enq_len    (in_enq_len),
    .in_deq_valid  (in_deq_valid),
    .in_deq_queue  (in_deq_queue),
    .in_deq_key    (in_deq_key),
    .in_deq_len    (in_deq_len),
    .in_cng_valid  (in_cng_valid),
    .in_cng_set    (in_cng_set),
    .in_cng_queue  (in_cng_queue),
    .in_stamp      (in_stamp),
    .in_enq_search (in_enq_search),
    .in_deq_search (in_deq_search),
    .in_cng_search (in_cng_search),
    .in_core_active (in_core_active),
    .in_restart_all (in_restart_all),
    .in_rsp_valid  (in_rsp_valid),
    .in_rsp_ptr    (in_rsp_ptr),
    .in_rsp_data   (in_rsp_data),
    .in_rsp_len    (in_rsp_len),
    .events_taken  (events_taken)
  );

  slot_table #(
    .POSITION_W    (POSITION_W),
    .SEARCH_COPIES (SEARCH_COPIES)
  ) u_slot_table (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .core_active      (in_core_active),
    .restart_all      (in_restart_all),
    .probe_busy       (probe_busy),
    .enq_valid        (in_enq_valid),
    .enq_key          (in_enq_key),
    .enq_len          (in_enq_len),
    .deq_valid        (in_deq_valid),
    .deq_key          (in_deq_key),
    .deq_len          (in_deq_len),
    .cng_valid        (in_cng_valid),
    .cng_set          (in_cng_set),
    .cng_queue        (in_cng_queue),
    .stamp            (in_stamp),
    .enq_search       (in_enq_search),
    .deq_search       (in_deq_search),
    .cng_search       (in_cng_search),
    .takein_fire      (takein_fire),
    .update_valid     (update_valid),
    .update_slot      (update_slot),
    .update_head      (update_head),
    .update_ahead     (update_ahead),
    .update_remaining (update_remaining),
    .outstanding      (outstanding),
    .select_slot      (select_slot),
    .walk_update_valid (upd_valid[LANE_WALK]),
    .walk_update_slot (upd_slot[LANE_WALK*SLOT_W +: SLOT_W]),
    .refresh_taken    (refresh_taken),
    .refresh_slot     (refresh_slot),
    .select_queue     (select_queue),
    .select_ahead     (select_ahead),
    .select_window    (select_window),
    .select_remaining (select_remaining),
    .drain_start      (drain_start),
    .select_drain_start (select_drain_start),
    .pending_valid_next (pending_valid_next),
    .pending_slot     (pending_slot),
    .pending_queue_next (pending_queue_next),
    .enq_update_valid (upd_valid[LANE_ENQ]),
    .enq_update_slot  (upd_slot[LANE_ENQ*SLOT_W +: SLOT_W]),
    .enq_update_key   (upd_key[LANE_ENQ*KEY_W +: KEY_W]),
    .enq_update_delta (upd_delta[LANE_ENQ*DELTA_W +: DELTA_W]),
    .deq_update_valid (upd_valid[LANE_DEQ]),
    .deq_update_slot  (upd_slot[LANE_DEQ*SLOT_W +: SLOT_W]),
    .deq_update_key   (upd_key[LANE_DEQ*KEY_W +: KEY_W]),
    .deq_update_delta (upd_delta[LANE_DEQ*DELTA_W +: DELTA_W]),
    .update_stamp     (upd_stamp),
    .slot_queue       (slot_queue),
    .slot_occupied    (slot_occupied),
    .final_valid      (final_valid),
    .final_slot       (final_slot),
    .cng_dropped      (cng_dropped)
  );

  walker #(
    .POSITION_W (POSITION_W)
  ) u_walker (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .accepting             (accepting),
    .pin_core_active       (core_active),
    .pin_restart_all       (restart_all),
    .pin_deq_valid         (deq_valid),
    .pin_deq_queue         (deq_queue),
    .pin_cng_valid         (cng_valid),
    .pin_cng_set           (cng_set),
    .pin_cng_queue         (cng_queue),
    .pin_rsp_length        (lnk_rsp_data[15:0]),
    .pin_rsp_last          (lnk_rsp_last),
    .core_active           (in_core_active),
    .restart_all           (in_restart_all),
    .enq_valid             (in_enq_valid),
    .enq_queue             (in_enq_queue),
    .deq_valid             (in_deq_valid),
    .deq_queue             (in_deq_queue),
    .cng_valid             (in_cng_valid),
    .cng_set               (in_cng_set),
    .cng_queue             (in_cng_queue),
    .rsp_valid             (in_rsp_valid),
    .rsp_ptr               (in_rsp_ptr),
    .rsp_data              (in_rsp_data),
    .rsp_len               (in_rsp_len),
    .pending_valid_next    (pending_valid_next),
    .pending_slot          (pending_slot),
    .pending_queue_next    (pending_queue_next),
    .drain_start           (drain_start),
    .select_drain_start    (select_drain_start),
    .select_slot           (select_slot),
    .select_queue          (select_queue),
    .select_ahead          (select_ahead),
    .select_window         (select_window),
    .select_remaining      (select_remaining),
    .takein_fire           (takein_fire),
    .update_valid          (update_valid),
    .update_slot           (update_slot),
    .update_head           (update_head),
    .update_ahead          (update_ahead),
    .update_remaining      (update_remaining),
    .outstanding           (outstanding),
    .slot_queue            (slot_queue),
    .refresh_request_valid (refresh_request_valid),
    .refresh_slot          (refresh_slot),
    .refresh_key           (refresh_key),
    .refresh_taken         (refresh_taken),
    .walk_update_valid     (upd_valid[LANE_WALK]),
    .walk_update_slot      (upd_slot[LANE_WALK*SLOT_W +: SLOT_W]),
    .walk_update_key       (upd_key[LANE_WALK*KEY_W +: KEY_W]),
    .walk_update_delta     (upd_delta[LANE_WALK*DELTA_W +: DELTA_W]),
    .lnk_req_valid         (lnk_req_valid),
    .lnk_req_head          (lnk_req_head),
    .lnk_req_addr          (lnk_req_addr),
    .descriptor_done       (descriptor_done),
    .walk_active           (walk_active)
  );

endmodule
