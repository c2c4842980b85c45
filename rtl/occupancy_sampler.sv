// Occupancy sampler top level
module occupancy_sampler (
  // South edge, west to east
  input  logic                            enq_valid,
  input  logic [occ_pkg::QUEUE_W-1:0]     enq_queue,
  input  logic [occ_pkg::KEY_W-1:0]       enq_key,
  input  logic [occ_pkg::LEN_W-1:0]       enq_len,
  input  logic                            deq_valid,
  input  logic [occ_pkg::QUEUE_W-1:0]     deq_queue,
  input  logic [occ_pkg::KEY_W-1:0]       deq_key,
  input  logic [occ_pkg::LEN_W-1:0]       deq_len,
  input  logic                            cng_valid,
  input  logic                            cng_set,
  input  logic [occ_pkg::QUEUE_W-1:0]     cng_queue,
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  output logic                            lnk_req_valid,
  output logic                            lnk_req_head,
  output logic [occ_pkg::PTR_W-1:0]       lnk_req_addr,
  input  logic                            lnk_rsp_valid,
  input  logic [occ_pkg::PTR_W-1:0]       lnk_rsp_ptr,
  input  logic [occ_pkg::KEY_W-1:0]       lnk_rsp_data,
  input  logic [occ_pkg::LEN_W-1:0]       lnk_rsp_len,
  input  logic                            lnk_rsp_last,
  output logic                            rpt_valid,
  output logic [1:0]                      rpt_kind,
  output logic [occ_pkg::QUEUE_W-1:0]     rpt_queue,
  output logic [occ_pkg::KEY_W-1:0]       rpt_key,
  output logic [occ_pkg::COUNT_W-1:0]     rpt_count,
  output logic [occ_pkg::AGE_W-1:0]       rpt_age,

  // North edge
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,
  input  logic                            ring_in_valid,
  input  logic [15:0]                     ring_in_data,
  output logic                            ring_out_valid,
  output logic [15:0]                     ring_out_data,
  input  logic                            scan_en,
  input  logic                            test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]                      scan_out
);

  localparam int ROWS = occ_pkg::ROWS;
  localparam int SLOTS = occ_pkg::SLOTS;
  localparam int LANES = occ_pkg::LANES;
  localparam int SLOT_W = occ_pkg::SLOT_W;
  localparam int KEY_W = occ_pkg::KEY_W;
  localparam int DELTA_W = occ_pkg::DELTA_W;
  localparam int ID_W = occ_pkg::ID_W;
  localparam int COUNT_W = occ_pkg::COUNT_W;
  localparam int STAMP_W = occ_pkg::STAMP_W;
  localparam logic [11:0] ADDRESS_SENSOR = 12'h022;
  localparam logic [11:0] ADDRESS_SENSOR_CTRL = 12'h023;

  // Resets and test
  logic                                core_reset_n;
  logic                                ring_reset_n;
  logic                                ring_reset_core_n;
  logic                                core_reset_ring_n;
  logic                                test_enable;

  // Control
  logic                                sampling_enable;
  logic [COUNT_W-1:0]                  threshold;
  logic                                clearing;
  logic                                ready;
  logic                                ready_for_ring;
  logic                                core_active;
  logic                                accepting;
  logic                                restart_all;
  logic                                sketch_clear;
  logic                                table_clear_start;
  logic                                table_clear_busy;

  // Slot lookup to spine
  logic [LANES-1:0]                    upd_valid;
  logic [LANES*SLOT_W-1:0]             upd_slot;
  logic [LANES*KEY_W-1:0]              upd_key;
  logic [LANES*DELTA_W-1:0]            upd_delta;
  logic [STAMP_W-1:0]                  upd_stamp;
  logic [SLOTS*occ_pkg::QUEUE_W-1:0]   slot_queue;
  logic [SLOTS-1:0]                    slot_occupied;
  logic                                final_valid;
  logic [SLOT_W-1:0]                   final_slot;
  logic [SLOTS-1:0]                    probe_busy;
  logic                                refresh_request_valid;
  logic [SLOT_W-1:0]                   refresh_slot;
  logic [KEY_W-1:0]                    refresh_key;
  logic                                refresh_taken;

  // Broadcast and results
  logic [LANES-1:0]                    bcast_valid;
  logic [LANES*SLOT_W-1:0]             bcast_slot;
  logic [LANES*KEY_W-1:0]              bcast_key;
  logic [LANES*DELTA_W-1:0]            bcast_delta;
  logic                                bcast_probe_valid;
  logic [1:0]                          bcast_probe_lane;
  logic [ID_W-1:0]                     bcast_probe_id;
  logic                                bcast_clear;
  logic                                bcast_enable;
  logic [ROWS-1:0]                     row_result_valid;
  logic [ROWS*ID_W-1:0]                row_result_id;
  logic [ROWS-1:0]                     row_result_lost;
  logic [ROWS-1:0]                     row_result_waited;
  logic [ROWS*COUNT_W-1:0]             row_result_value;
  logic [ROWS-1:0]                     row_ready;

  // Status events
  logic [1:0]                          events_taken;
  logic                                cng_dropped;
  logic                                descriptor_done;
  logic                                walk_active;
  logic                                probe_launched;
  logic                                probe_lost;
  logic [2:0]                          updates_lost;
  logic                                report_dropped;
  logic [STAMP_W-1:0]                  latency_max;
  logic [ROWS*STAMP_W-1:0]             row_latency_max;

  // Register ring
  logic [ROWS:0]                       chain_valid;
  logic [ROWS:0][15:0]                 chain_data;
  logic                                core_ready_ring;
  logic                                core_busy_ring;
  logic                                request_toggle;
  logic                                request_write;
  logic [11:0]                         request_address;
  logic [15:0]                         request_data;
  logic                                acknowledge_toggle;
  logic [15:0]                         acknowledge_data;
  logic [2:0]                          acknowledge_code;
  logic                                reg_valid;
  logic                                reg_write;
  logic [11:0]                         reg_addr;
  logic [15:0]                         reg_wdata;
  logic [15:0]                         reg_rdata;
  logic [2:0]                          reg_code;
  logic                                local_hit;
  logic [11:0]                         local_addr;
  logic                                local_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]                         local_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]                         local_rdata;
  logic [7:0]                          sensor_ctrl;
  logic [11:0]                         sensor_readout;

  assign test_enable = test_mode | scan_en;

  // Synchronise each reset into its own domain and into the other one
  reset_sync u_core_reset (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (ring_reset_n)
  );

  reset_sync u_ring_reset_core (
    .clk           (core_clk),
    .async_reset_n (ring_rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (ring_reset_core_n)
  );

  reset_sync u_core_reset_ring (
    .clk           (ring_clk),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_reset_ring_n)
  );

  // Take in the events and walk the queues
  slot_walk u_slot_walk (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .accepting             (accepting),
    .core_active           (core_active),
    .restart_all           (restart_all),
    .probe_busy            (probe_busy),
    .enq_valid             (enq_valid),
    .enq_queue             (enq_queue),
    .enq_key               (enq_key),
    .enq_len               (enq_len),
    .deq_valid             (deq_valid),
    .deq_queue             (deq_queue),
    .deq_key               (deq_key),
    .deq_len               (deq_len),
    .cng_valid             (cng_valid),
    .cng_set               (cng_set),
    .cng_queue             (cng_queue),
    .lnk_req_valid         (lnk_req_valid),
    .lnk_req_head          (lnk_req_head),
    .lnk_req_addr          (lnk_req_addr),
    .lnk_rsp_valid         (lnk_rsp_valid),
    .lnk_rsp_ptr           (lnk_rsp_ptr),
    .lnk_rsp_data          (lnk_rsp_data),
    .lnk_rsp_len           (lnk_rsp_len),
    .lnk_rsp_last          (lnk_rsp_last),
    .refresh_request_valid (refresh_request_valid),
    .refresh_slot          (refresh_slot),
    .refresh_key           (refresh_key),
    .refresh_taken         (refresh_taken),
    .upd_valid             (upd_valid),
    .upd_slot              (upd_slot),
    .upd_key               (upd_key),
    .upd_delta             (upd_delta),
    .upd_stamp             (upd_stamp),
    .slot_queue            (slot_queue),
    .slot_occupied         (slot_occupied),
    .final_valid           (final_valid),
    .final_slot            (final_slot),
    .events_taken          (events_taken),
    .cng_dropped           (cng_dropped),
    .descriptor_done       (descriptor_done),
    .walk_active           (walk_active)
  );

  // Probe, broadcast, take minimums and keep the candidates
  spine u_spine (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .test_enable           (test_enable),
    .core_active           (core_active),
    .flush                 (clearing),
    .sketch_clear          (sketch_clear),
    .sampling_enable       (sampling_enable),
    .table_clear_start     (table_clear_start),
    .table_clear_busy      (table_clear_busy),
    .threshold             (threshold),
    .upd_valid             (upd_valid),
    .upd_slot              (upd_slot),
    .upd_key               (upd_key),
    .upd_delta             (upd_delta),
    .upd_stamp             (upd_stamp),
    .slot_queue            (slot_queue),
    .slot_occupied         (slot_occupied),
    .final_valid           (final_valid),
    .final_slot            (final_slot),
    .probe_busy            (probe_busy),
    .refresh_request_valid (refresh_request_valid),
    .refresh_slot          (refresh_slot),
    .refresh_key           (refresh_key),
    .refresh_taken         (refresh_taken),
    .bcast_valid           (bcast_valid),
    .bcast_slot            (bcast_slot),
    .bcast_key             (bcast_key),
    .bcast_delta           (bcast_delta),
    .bcast_probe_valid     (bcast_probe_valid),
    .bcast_probe_lane      (bcast_probe_lane),
    .bcast_probe_id        (bcast_probe_id),
    .bcast_clear           (bcast_clear),
    .bcast_enable          (bcast_enable),
    .row_result_valid      (row_result_valid),
    .row_result_id         (row_result_id),
    .row_result_lost       (row_result_lost),
    .row_result_waited     (row_result_waited),
    .row_result_value      (row_result_value),
    .rpt_valid             (rpt_valid),
    .rpt_kind              (rpt_kind),
    .rpt_queue             (rpt_queue),
    .rpt_key               (rpt_key),
    .rpt_count             (rpt_count),
    .rpt_age               (rpt_age),
    .probe_launched        (probe_launched),
    .probe_lost            (probe_lost),
    .updates_lost          (updates_lost),
    .report_dropped        (report_dropped),
    .latency_max           (latency_max),
    .row_latency_max       (row_latency_max)
  );

  // Run the clears and the sampling enable
  top_control u_top_control (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .sampling_enable   (sampling_enable),
    .row_ready         (row_ready),
    .table_clear_busy  (table_clear_busy),
    .sketch_clear      (sketch_clear),
    .table_clear_start (table_clear_start),
    .clearing          (clearing),
    .ready             (ready),
    .ready_for_ring    (ready_for_ring),
    .core_active       (core_active),
    .accepting         (accepting),
    .restart_all       (restart_all)
  );

  // Serve the core registers
  top_registers u_top_registers (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_code        (reg_code),
    .ready           (ready),
    .clearing        (clearing),
    .sampling_enable (sampling_enable),
    .threshold       (threshold),
    .events_taken    (events_taken),
    .cng_dropped     (cng_dropped),
    .descriptor_done (descriptor_done),
    .walk_active     (walk_active),
    .probe_launched  (probe_launched),
    .probe_lost      (probe_lost),
    .updates_lost    (updates_lost),
    .report_dropped  (report_dropped),
    .latency_max     (latency_max),
    .row_latency_max (row_latency_max)
  );

  // Tell the ring node while the core is in reset, clearing or waiting for its rows. Ready crosses
  // rather than busy, so that a ring reset leaves the node refusing until the core is seen ready.
  sync_2ff u_ready_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .d       (ready_for_ring),
    .q       (core_ready_ring)
  );

  assign core_busy_ring = ~core_reset_ring_n | ~core_ready_ring;

  // Pass the ring through the top node and its core end
  assign chain_valid[0] = ring_in_valid;
  assign chain_data[0] = ring_in_data;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .core_busy_ring (core_busy_ring),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_data  (chain_data[1]),
    .req_toggle     (request_toggle),
    .req_write      (request_write),
    .req_addr       (request_address),
    .req_wdata      (request_data),
    .ack_toggle     (acknowledge_toggle),
    .ack_rdata      (acknowledge_data),
    .ack_code       (acknowledge_code),
    .local_hit      (local_hit),
    .local_addr     (local_addr),
    .local_write    (local_write),
    .local_wdata    (local_wdata),
    .local_rdata    (local_rdata)
  );

  ring_target u_ring_target (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .ring_reset_core (~ring_reset_core_n),
    .req_toggle      (request_toggle),
    .req_write       (request_write),
    .req_addr        (request_address),
    .req_wdata       (request_data),
    .ack_toggle      (acknowledge_toggle),
    .ack_rdata       (acknowledge_data),
    .ack_code        (acknowledge_code),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_code        (reg_code)
  );

  // Serve the ring-domain registers, sensor control and readout
  assign local_hit = (local_addr == ADDRESS_SENSOR) | (local_addr == ADDRESS_SENSOR_CTRL);
  assign local_rdata = (local_addr == ADDRESS_SENSOR) ? {4'd0, sensor_readout} : {8'd0, sensor_ctrl};

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      sensor_ctrl <= '0;
    end else if (local_write & (local_addr == ADDRESS_SENSOR_CTRL)) begin
      sensor_ctrl <= local_wdata[7:0];
    end
  end

  pvt_sensor u_sensor (
    .clk     (ring_clk),
    .ctrl    (sensor_ctrl),
    .readout (sensor_readout)
  );

  // Chain the four sketch rows on the ring after the top node
  sketch_row u_row0 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .bcast_valid       (bcast_valid),
    .bcast_slot        (bcast_slot),
    .bcast_key         (bcast_key),
    .bcast_delta       (bcast_delta),
    .bcast_probe_valid (bcast_probe_valid),
    .bcast_probe_lane  (bcast_probe_lane),
    .bcast_probe_id    (bcast_probe_id),
    .bcast_clear       (bcast_clear),
    .bcast_enable      (bcast_enable),
    .result_valid      (row_result_valid[0]),
    .result_id         (row_result_id[0*ID_W +: ID_W]),
    .result_lost       (row_result_lost[0]),
    .result_waited     (row_result_waited[0]),
    .result_value      (row_result_value[0*COUNT_W +: COUNT_W]),
    .row_ready         (row_ready[0]),
    .ring_in_valid     (chain_valid[1]),
    .ring_in_data      (chain_data[1]),
    .ring_out_valid    (chain_valid[2]),
    .ring_out_data     (chain_data[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out          ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  sketch_row u_row1 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .bcast_valid       (bcast_valid),
    .bcast_slot        (bcast_slot),
    .bcast_key         (bcast_key),
    .bcast_delta       (bcast_delta),
    .bcast_probe_valid (bcast_probe_valid),
    .bcast_probe_lane  (bcast_probe_lane),
    .bcast_probe_id    (bcast_probe_id),
    .bcast_clear       (bcast_clear),
    .bcast_enable      (bcast_enable),
    .result_valid      (row_result_valid[1]),
    .result_id         (row_result_id[1*ID_W +: ID_W]),
    .result_lost       (row_result_lost[1]),
    .result_waited     (row_result_waited[1]),
    .result_value      (row_result_value[1*COUNT_W +: COUNT_W]),
    .row_ready         (row_ready[1]),
    .ring_in_valid     (chain_valid[2]),
    .ring_in_data      (chain_data[2]),
    .ring_out_valid    (chain_valid[3]),
    .ring_out_data     (chain_data[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out          ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  sketch_row u_row2 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .bcast_valid       (bcast_valid),
    .bcast_slot        (bcast_slot),
    .bcast_key         (bcast_key),
    .bcast_delta       (bcast_delta),
    .bcast_probe_valid (bcast_probe_valid),
    .bcast_probe_lane  (bcast_probe_lane),
    .bcast_probe_id    (bcast_probe_id),
    .bcast_clear       (bcast_clear),
    .bcast_enable      (bcast_enable),
    .result_valid      (row_result_valid[2]),
    .result_id         (row_result_id[2*ID_W +: ID_W]),
    .result_lost       (row_result_lost[2]),
    .result_waited     (row_result_waited[2]),
    .result_value      (row_result_value[2*COUNT_W +: COUNT_W]),
    .row_ready         (row_ready[2]),
    .ring_in_valid     (chain_valid[3]),
    .ring_in_data      (chain_data[3]),
    .ring_out_valid    (chain_valid[4]),
    .ring_out_data     (chain_data[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out          ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  sketch_row u_row3 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .bcast_valid       (bcast_valid),
    .bcast_slot        (bcast_slot),
    .bcast_key         (bcast_key),
    .bcast_delta       (bcast_delta),
    .bcast_probe_valid (bcast_probe_valid),
    .bcast_probe_lane  (bcast_probe_lane),
    .bcast_probe_id    (bcast_probe_id),
    .bcast_clear       (bcast_clear),
    .bcast_enable      (bcast_enable),
    .result_valid      (row_result_valid[3]),
    .result_id         (row_result_id[3*ID_W +: ID_W]),
    .result_lost       (row_result_lost[3]),
    .result_waited     (row_result_waited[3]),
    .result_value      (row_result_value[3*COUNT_W +: COUNT_W]),
    .row_ready         (row_ready[3]),
    .ring_in_valid     (chain_valid[4]),
    .ring_in_data      (chain_data[4]),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9:8]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out          ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
