// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of one level
// ============================================================================

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 16;
`else
  localparam int Chains = 2;
`endif

  logic              shift_clock = 1'b0;
  logic [Chains-1:0] scan_in     = '0;
  wire  [Chains-1:0] scan_out;

  always #5 shift_clock = ~shift_clock;

  // ----------------------------------------------------------------------------
  // Device in shift mode
  // ----------------------------------------------------------------------------
`ifdef SCAN_TOP
  mac_array dut (
    .clk            (1'b0),
    .scan_clk       (shift_clock),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .rst_n          (1'b1),
    .reg_rst_n      (1'b1),
    .mbist_en       (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (256'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_rready  (1'b0)
  );
`else
  mac_tile dut (
    .clk           (shift_clock),
    .scan_en       (1'b1),
    .rst_n         (1'b1),
    .mbist_en      (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .load_valid    (1'b0),
    .load_type     (2'd0),
    .load_data     (256'd0),
    .result_credit (1'b0)
  );
`endif

  // ----------------------------------------------------------------------------
  // Pattern and trace
  // ----------------------------------------------------------------------------
  // Each chain gets its own xorshift sequence, so two crossed chains cannot
  // pass. A trace line holds the outputs seen at a falling edge and then
  // the bits applied there, one hex word each.
  int          cycles;
  int          trace;
  string       trace_file;
  logic [31:0] sequence_state [Chains];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "no +trace");
    end
    trace = $fopen(trace_file, "w");
    for (int chain = 0; chain < Chains; chain++) begin
      sequence_state[chain] = 32'h1234_5679 + 32'h9E37_79B9 * chain;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      $fwrite(trace, "%h ", scan_out);
      for (int chain = 0; chain < Chains; chain++) begin
        sequence_state[chain] ^= sequence_state[chain] << 13;
        sequence_state[chain] ^= sequence_state[chain] >> 17;
        sequence_state[chain] ^= sequence_state[chain] << 5;
        scan_in[chain] = sequence_state[chain][0];
      end
      $fwrite(trace, "%h\n", scan_in);
    end
    $fclose(trace);
    $finish;
  end

endmodule
