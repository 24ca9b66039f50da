// ============================================================================
// bit_sync.sv  Two-flop synchronizer for a level signal
// ============================================================================

module bit_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage_1;
  logic stage_2;

  // No reset, to keep the level valid through a reset of the clock domain
  always_ff @(posedge clk) begin
    stage_1 <= async_in;
    stage_2 <= stage_1;
  end

  assign sync_out = stage_2;

endmodule
