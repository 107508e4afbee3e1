module fsc_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset
);

  // assertion is sampled like release, so the pulse must cover two clock edges
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~async_reset_n;
    stage2 <= stage1;
  end

  // scan holds the synchronized reset released
  assign sync_reset = stage2 & ~test_mode;

endmodule
