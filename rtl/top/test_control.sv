// ============================================================================
// test_control.sv  Memory BIST start and result collection
// ============================================================================

module test_control
  import mac_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            mbist_en,
  output logic            bist_run,
  input  logic [7:0]      tile_done,
  input  logic [7:0][5:0] tile_fail,

  output logic            mbist_done,
  output logic            mbist_fail,
  output logic [47:0]     bist_fail_map,
  output logic            bist_running,
  output logic            bist_done_event
);

  // The synchronizer has no reset, so that a core reset during a run does
  // not read as mbist_en falling and open the stream ports while the test
  // still owns the SRAMs.
  bit_sync u_mbist_sync (
    .clk      (clk),
    .async_in (mbist_en),
    .sync_out (bist_run)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done      <= 1'b0;
      mbist_fail      <= 1'b0;
      bist_fail_map   <= 48'd0;
      bist_done_event <= 1'b0;
    end else begin
      mbist_done      <= (tile_done == 8'hff);
      mbist_fail      <= (tile_fail != '0);
      bist_fail_map   <= tile_fail;
      bist_done_event <= (tile_done == 8'hff) && !mbist_done;
    end
  end

  assign bist_running = bist_run && !mbist_done;

endmodule
