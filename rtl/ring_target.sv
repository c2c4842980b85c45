// Register ring target
module ring_target (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        ring_reset_core,

  // Handshake from the ring node
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [15:0] req_wdata,
  output logic        ack_toggle,
  output logic [15:0] ack_rdata,
  output logic [2:0]  ack_code,

  // Register bus
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic [2:0]  reg_code
);

  logic requested;
  logic dropping;
  logic dropping_now;
  logic valid;
  logic valid_now;
  logic taken;
  logic take;

  sync_2ff u_request_sync (
    .clk     (core_clk),
    .reset_n (1'b1),
    .d       (req_toggle),
    .q       (requested)
  );

  // While either reset is asserted, requests are dropped: the taken toggle follows the
  // node's and each is answered with code 1. The core end so tracks the ring end instead
  // of clearing to zero, which would replay the last request after a core reset alone.
  // The ring reset asserts at any time, so it is sampled once here.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dropping <= 1'b1;
    end else begin
      dropping <= ring_reset_core;
    end
  end

  // The core reset acts on the flags from the moment it is asserted, ahead of their first
  // edge in reset, so that a request taken just before it is answered with code 1
  assign dropping_now = dropping | ~core_reset_n;
  assign valid_now = valid & core_reset_n;
  assign reg_valid = valid_now;

  assign take = (requested != taken) & (ack_toggle == taken) & ~valid_now & ~dropping_now;

  always_ff @(posedge core_clk) begin
    if (take || dropping_now) begin
      taken <= requested;
    end
  end

  // Present the request on the register bus for one cycle
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      valid <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      valid <= take;
      if (take) begin
        reg_write <= req_write;
        reg_addr <= req_addr;
        reg_wdata <= req_wdata;
      end
    end
  end

  // Register the answer with the acknowledge; data change only with the toggle
  always_ff @(posedge core_clk) begin
    ack_toggle <= taken;
    if (valid_now) begin
      ack_rdata <= reg_rdata;
      ack_code <= reg_code;
    end else if (ack_toggle != taken) begin
      ack_rdata <= '0;
      ack_code <= occ_pkg::CODE_CORE_BUSY;
    end
  end

endmodule
