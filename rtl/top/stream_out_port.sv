// ============================================================================
// stream_out_port.sv  Stream-out two-entry output buffer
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

  // Each beat is written into one of two entries and read out through a
  // multiplexer on the registered read pointer. The ready pin then drives
  // only the pointer, the entry flags and the sent flag. With an output
  // register and a skid entry it steered the hold multiplexers of all 146
  // output registers, and missed its port budget at SS (run A12).
  logic [1:0]   entry_valid;
  logic [1:0][128:0] entry_data;
  logic [1:0][16:0]  entry_control;
  logic         write_pointer;
  logic         read_pointer;
  logic         push;
  logic         pop;
  logic [1:0]   entry_clk;
  logic [1:0]   entry_write;

  assign in_ready = !(entry_valid[0] && entry_valid[1]);
  assign push     = in_valid && in_ready;
  assign pop      = m_axis_tvalid && m_axis_tready;

  // Entry flags and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_write[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (pop && read_pointer == entry[0]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Entries
  assign entry_write[0] = push && !write_pointer;
  assign entry_write[1] = push && write_pointer;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[entry] || !rst_n || bist_active),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      if (entry_write[entry]) begin
        entry_data[entry] <= {in_data[145], in_data[127:0]};
      end
    end

    always_ff @(posedge entry_clk[entry]) begin
      if (!rst_n) begin
        entry_control[entry] <= 17'd0;
      end else if (entry_write[entry]) begin
        entry_control[entry] <= in_data[144:128];
      end
    end
  end

  // Output
  assign m_axis_tvalid = entry_valid[read_pointer];
  assign m_axis_tdata  = entry_data[read_pointer][127:0];
  assign m_axis_tuser  = entry_control[read_pointer][15:0];
  assign m_axis_tlast  = entry_control[read_pointer][16];

  // Packet accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= pop && m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    packet_tag <= entry_data[read_pointer][128];
  end

endmodule
