// Reset synchronizer. With SYNC_ASSERT low the reset asserts at once and is
// released after two clock edges. With SYNC_ASSERT high both edges of the
// reset port pass the two-flop synchronizer. On assertion stop_n falls one
// cycle before rst_n_out, so the memories behind stop_n are deselected before
// any flop that drives them is cleared, and stop_n stays low until rst_n_out
// is released, at the same edge. Test mode bypasses both outputs.
module dfc_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic stop_n,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stop_n_reg;
  logic rst_n_reg;

  if (SYNC_ASSERT) begin : g_sync_assert

    // Two-flop synchronizer
    always_ff @(posedge clk) begin
      stage1 <= rst_n_in;
      stage2 <= stage1;
    end

    // A stop always leads to a reset one cycle later, even when the port has
    // risen again meanwhile, so that no access is lost to a deselect alone.
    // In reset the flop follows the synchronizer.
    logic rst_n_next;
    assign rst_n_next = rst_n_reg ? stop_n_reg : stage2;

    always_ff @(posedge clk) begin
      rst_n_reg <= rst_n_next;
    end

    // Bank stop, held while the reset is asserted, so that after a pulse seen
    // at a single edge no bank samples an input that the reset is clearing
    always_ff @(posedge clk) begin
      stop_n_reg <= stage2 && rst_n_next;
    end

  end else begin : g_async_assert

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end

    assign stop_n_reg = stage2;
    assign rst_n_reg = stage2;

  end

  // Bypassed in test mode, so the tester drives the resets directly
  assign stop_n = test_mode ? rst_n_in : stop_n_reg;
  assign rst_n_out = test_mode ? rst_n_in : rst_n_reg;

  // The bank stop is active whenever the reset is, judged between edges, so
  // that no bank samples an input that the reset's clear is still moving.
  always @(negedge clk) begin
    if (!rst_n_out) begin
      assert (!stop_n);
    end
  end

endmodule
