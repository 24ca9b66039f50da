// ============================================================================
// stream_in_port.sv  Stream-in pin register and ready
// ============================================================================

module stream_in_port (
  input  logic         clk,
  input  logic         early_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_active,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         take,
  input  logic         take_next,
  output logic         accept,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [255:0] beat_data
);

  logic occupied_next;

  assign accept = s_axis_tready && s_axis_tvalid;

  // Ready is raised only for a cycle in which the held beat is certain to
  // leave: the register has no skid entry, and a beat offered while ready is
  // high may or may not have arrived, so it is counted as arrived.
  assign occupied_next = s_axis_tready || (beat_valid && !take);

  // Ready, held low through an MBIST run
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (!occupied_next || take_next) && !bist_active;
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      if (accept) begin
        beat_valid <= 1'b1;
      end else if (take) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // Beat data, gated so that the pin feeds each flop directly. The gate
  // opens on ready alone, not on ready and valid, because its clock runs
  // about 300 ps ahead of the port registers and the valid pin left it no
  // time. A beat that is not valid is taken into the flops but never used,
  // since ready is high only while the held beat is empty or leaving.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (s_axis_tready || !rst_n || bist_active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
  end

endmodule
