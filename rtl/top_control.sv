// Top control
module top_control (
  input  logic          core_clk,
  input  logic          core_reset_n,

  // Configuration and row state
  input  logic          sampling_enable,
  input  logic [3:0]    row_ready,
  input  logic          table_clear_busy,

  // Clear requests
  output logic          sketch_clear,
  output logic          table_clear_start,

  // State
  output logic          clearing,
  output logic          ready,
  output logic          ready_for_ring,
  output logic          core_active,
  output logic          accepting,
  output logic          restart_all
);

  // Rows drop row_ready a few cycles after a clear starts, so it is not looked at before this
  localparam int SETTLE = 16;
  localparam int SETTLE_W = $clog2(SETTLE + 1);

  logic [3:0]           rows_ready;
  logic                 enable_seen;
  logic                 enable_rise;
  logic                 restart_pending;
  logic [SETTLE_W-1:0]  settle;
  logic                 settled;
  logic                 clear_done;

  // Register the row states and the pulses. These registers need no reset, since every use of them
  // waits for clearing, which a reset sets.
  always_ff @(posedge core_clk) begin
    rows_ready <= row_ready;
    enable_seen <= sampling_enable;
    sketch_clear <= enable_rise;
    table_clear_start <= enable_rise;
    restart_all <= clear_done & restart_pending;
  end

  // Start a clear on every rise of the enable
  assign enable_rise = sampling_enable & ~enable_seen & ~clearing;
  assign settled = settle == SETTLE_W'(SETTLE);
  assign clear_done = clearing & settled & ~table_clear_busy & (&rows_ready);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      clearing <= 1'b1;
      restart_pending <= 1'b0;
      settle <= '0;
    end else begin
      if (enable_rise) begin
        clearing <= 1'b1;
        restart_pending <= 1'b1;
        settle <= '0;
      end else if (clear_done) begin
        clearing <= 1'b0;
        restart_pending <= 1'b0;
      end else if (clearing & ~settled) begin
        settle <= settle + 1'b1;
      end
    end
  end

  // Accept events and flags from the end of the first clear on, since the clear after an enable
  // only stops sampling. Sampling waits for enable_seen so that the cycle of a rise is not active.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      accepting <= 1'b0;
    end else if (clear_done) begin
      accepting <= 1'b1;
    end
  end

  assign ready = ~clearing & (&rows_ready);
  assign core_active = ready & sampling_enable & enable_seen;

  // Register the ready flag for the ring domain, so that its synchroniser takes one flop and no logic that
  // can glitch
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready_for_ring <= 1'b0;
    end else begin
      ready_for_ring <= ready;
    end
  end

endmodule
