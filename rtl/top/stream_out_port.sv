// ============================================================================
// stream_out_port.sv  Stream-out output registers and skid buffer
// ============================================================================

module stream_out_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_active,

  input  logic         in_valid,
  input  logic [145:0] in_data,
  output logic         in_ready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         packet_sent,
  output logic         packet_tag
);

  logic         out_tag;
  logic         skid_valid;
  logic [128:0] skid_data;
  logic [16:0]  skid_control;
  logic         out_free;
  logic         out_load;
  logic         out_fill;
  logic         skid_fill;
  logic         out_clk;
  logic         skid_clk;

  // The ready pin drives only this buffer and the sent flag beside it. The
  // gates open on held and offered beats alone and the pin steers only the
  // hold multiplexers, because the port budget leaves no time for an enable.
  assign in_ready  = !skid_valid;
  assign out_free  = !m_axis_tvalid || m_axis_tready;
  assign out_fill  = skid_valid || in_valid;
  assign out_load  = out_free && out_fill;
  assign skid_fill = m_axis_tvalid && in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= skid_valid || in_valid;
      skid_valid    <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tuser <= 16'd0;
      m_axis_tlast <= 1'b0;
    end else if (out_load) begin
      m_axis_tuser <= skid_valid ? skid_control[15:0] : in_data[143:128];
      m_axis_tlast <= skid_valid ? skid_control[16] : in_data[144];
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_fill || !rst_n || bist_active),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      m_axis_tdata <= skid_valid ? skid_data[127:0] : in_data[127:0];
      out_tag      <= skid_valid ? skid_data[128] : in_data[145];
    end
  end

  // Skid entry
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill || !rst_n || bist_active),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data    <= {in_data[145], in_data[127:0]};
    skid_control <= in_data[144:128];
  end

  // Packet accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    packet_tag <= out_tag;
  end

endmodule
