// ============================================================================
// clock_reset.sv  Core clock select, register clock divider, resets
// ============================================================================

module clock_reset (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic core_clk,
  output logic clk_reg,
  output logic core_early_rst_n,
  output logic core_rst_n,
  output logic core_reset_end,
  output logic reg_early_rst_n,
  output logic reg_logic_rst_n
);

  logic       core_sync_early_n;
  logic [4:0] core_history;
  logic       reg_sync_rst_n;
  logic       divider_hold;
  logic       divider;
  logic       divider_enable;
  logic       divider_clk;
  logic [3:0] stretch_count;
  logic       core_rst_last;

  // Core clock
  clock_mux u_core_clock_mux (
    .clk_0   (clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .early_rst_n (core_sync_early_n),
    .rst_n       ()
  );

  reset_sync u_reg_reset_sync (
    .clk         (core_clk),
    .async_rst_n (reg_rst_n),
    .early_rst_n (reg_early_rst_n),
    .rst_n       (reg_sync_rst_n)
  );

  // Core reset stretch
  // Both core taps stay low for at least 5 cycles. Result beats and requests
  // on the spine run east ahead of the pipelined tile resets and reach the
  // east end up to 4 edges after its logic enters reset, so a shorter reset
  // lets a stale beat into the output FIFO. The newest history flop takes the
  // place of the third synchronizer stage.
  assign core_early_rst_n = core_sync_early_n && (core_history[0] || (core_history == 5'd0));

  always_ff @(posedge core_clk) begin
    core_history <= {core_history[3:0], core_early_rst_n};
  end

  assign core_rst_n = core_history[0];

  // Register clock
  // A clock gate on the core clock passes every second pulse. The register
  // clock's edges are then core clock edges, in the netlist and in
  // simulation alike, where a toggle flop's output would rise only after
  // the core registers had taken their new values at the same edge.
  assign divider_hold   = !core_rst_n && !reg_sync_rst_n;
  assign divider_enable = !divider && !divider_hold;

  always_ff @(posedge core_clk) begin
    if (divider_hold) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  clock_gate u_reg_clock_gate (
    .clk         (core_clk),
    .enable      (divider_enable),
    .test_enable (1'b0),
    .gated_clk   (divider_clk)
  );

  clock_mux u_reg_clock_mux (
    .clk_0   (divider_clk),
    .clk_1   (core_clk),
    .select  (test_mode),
    .clk_out (clk_reg)
  );

  // Register-domain reset stretch
  // The register logic resets on clk_reg edges, which stop while the divider
  // is held, so its reset is kept for 8 core cycles after the divider starts.
  // The extra flop also puts the logic reset two core cycles behind the early
  // tap, so at least one clk_reg edge clears the port readies first.
  always_ff @(posedge core_clk) begin
    if (divider_hold) begin
      stretch_count <= 4'd8;
    end else if (stretch_count != 4'd0) begin
      stretch_count <= stretch_count - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    reg_logic_rst_n <= reg_sync_rst_n && (stretch_count == 4'd0);
  end

  // End of a core reset
  always_ff @(posedge core_clk) begin
    core_rst_last <= core_rst_n;
  end

  assign core_reset_end = core_rst_n && !core_rst_last;

endmodule
