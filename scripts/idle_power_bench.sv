// ============================================================================
// idle_power_bench.sv  Testbench wrapper marking the power window
// ============================================================================

`timescale 1ns / 1ps

module idle_power_bench (
  output logic window
);

  mac_array_tb bench ();

  longint from_ns = -1;
  longint to_ns = -1;

  initial begin
    window = 1'b0;
    void'($value$plusargs("power_from_ns=%d", from_ns));
    void'($value$plusargs("power_to_ns=%d", to_ns));
    if (from_ns >= 0 && to_ns > from_ns) begin
      #(from_ns * 1ns);
      window = 1'b1;
      #((to_ns - from_ns) * 1ns);
      window = 1'b0;
    end
  end

endmodule
