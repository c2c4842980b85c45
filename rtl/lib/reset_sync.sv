// Reset synchroniser
module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic [1:0] stages;

  // Keep the pin's share of the bypass as a net of its own, which test_mode at 0 holds at a constant. Merged
  // with the rest, the bypass can leave the raw reset pin on paths that the constant does not cut, and the
  // crossing search then finds the pin there.
  (* keep *) logic pin_in_test;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Let the reset port drive the flops directly in test mode, so that scan controls it
  assign pin_in_test = test_mode & async_reset_n;
  assign sync_reset_n = pin_in_test | (~test_mode & stages[1]);

endmodule
