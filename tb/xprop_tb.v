// ============================================================================
// xprop_tb.v  Known control outputs after power-up and reset
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb;

  localparam RESET_CYCLES  = 20;
  localparam WINDOW_CYCLES = 200;
  localparam READ_LIMIT    = 100;
  localparam AFTER_CYCLES  = 50;
  localparam ID_VALUE      = 32'h4D4D4143;

  reg          clk            = 1'b0;
  reg          scan_clk       = 1'b0;
  reg          rst_n          = 1'b0;
  reg          reg_rst_n      = 1'b0;
  reg  [11:0]  s_axil_araddr  = 12'h000;
  reg          s_axil_arvalid = 1'b0;

  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;
  wire         clk_reg_out;
  wire [15:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  always #0.5 clk = ~clk;
  always #5 scan_clk = ~scan_clk;

  // ----------------------------------------------------------------------------
  // Device in functional mode
  // ----------------------------------------------------------------------------
  mac_array dut (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .s_axis_tdata   (256'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .clk_reg_out    (clk_reg_out),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ----------------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------------
  // Every output but the two data buses is sampled at each falling edge of
  // clk once checking starts, and the cycles in which each one is unknown
  // are counted.
  localparam OUTPUTS = 16;

  reg         checking = 1'b0;
  integer     cycle    = 0;
  integer     failures = 0;
  reg [127:0] output_name  [0:OUTPUTS-1];
  integer     unknown_count [0:OUTPUTS-1];
  integer     first_unknown [0:OUTPUTS-1];
  integer     last_unknown  [0:OUTPUTS-1];
  integer     index;

  initial begin
    output_name[0]  = "s_axis_tready";
    output_name[1]  = "m_axis_tvalid";
    output_name[2]  = "m_axis_tlast";
    output_name[3]  = "m_axis_tuser";
    output_name[4]  = "s_axil_awready";
    output_name[5]  = "s_axil_wready";
    output_name[6]  = "s_axil_bvalid";
    output_name[7]  = "s_axil_bresp";
    output_name[8]  = "s_axil_arready";
    output_name[9]  = "s_axil_rvalid";
    output_name[10] = "s_axil_rresp";
    output_name[11] = "irq";
    output_name[12] = "clk_reg_out";
    output_name[13] = "scan_out";
    output_name[14] = "mbist_done";
    output_name[15] = "mbist_fail";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_count[index] = 0;
    end
  end

  task check_known;
    input integer index;
    input [15:0]  value;
    begin
      if (^value === 1'bx) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = cycle;
        end
        last_unknown[index] = cycle;
        unknown_count[index] = unknown_count[index] + 1;
        failures = failures + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycle = cycle + 1;
      check_known(0,  {15'd0, s_axis_tready});
      check_known(1,  {15'd0, m_axis_tvalid});
      check_known(2,  {15'd0, m_axis_tlast});
      check_known(3,  m_axis_tuser);
      check_known(4,  {15'd0, s_axil_awready});
      check_known(5,  {15'd0, s_axil_wready});
      check_known(6,  {15'd0, s_axil_bvalid});
      check_known(7,  {14'd0, s_axil_bresp});
      check_known(8,  {15'd0, s_axil_arready});
      check_known(9,  {15'd0, s_axil_rvalid});
      check_known(10, {14'd0, s_axil_rresp});
      check_known(11, {15'd0, irq});
      check_known(12, {15'd0, clk_reg_out});
      check_known(13, scan_out);
      check_known(14, {15'd0, mbist_done});
      check_known(15, {15'd0, mbist_fail});
    end
  end

  // ----------------------------------------------------------------------------
  // Reset, window and one register read
  // ----------------------------------------------------------------------------
  integer wait_count;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    checking  = 1'b1;
    repeat (WINDOW_CYCLES) @(negedge clk);
    $display("window: %0d cycles after reset, %0d unknown samples", cycle, failures);

    // ID read on the forwarded register clock
    @(posedge clk_reg_out);
    #0.1;
    s_axil_arvalid = 1'b1;
    wait_count = 0;
    while (s_axil_arready !== 1'b1 && wait_count < READ_LIMIT) begin
      @(posedge clk_reg_out);
      #0.1;
      wait_count = wait_count + 1;
    end
    @(posedge clk_reg_out);
    #0.1;
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && wait_count < READ_LIMIT) begin
      @(posedge clk_reg_out);
      #0.1;
      wait_count = wait_count + 1;
    end
    if (wait_count >= READ_LIMIT) begin
      $display("FAIL read: no response to a read of ID within %0d register cycles", READ_LIMIT);
      failures = failures + 1;
    end else if (s_axil_rdata !== ID_VALUE) begin
      $display("FAIL read: ID reads %h, expected %h", s_axil_rdata, ID_VALUE);
      failures = failures + 1;
    end else begin
      $display("read: ID reads %h at cycle %0d", s_axil_rdata, cycle);
    end

    repeat (AFTER_CYCLES) @(negedge clk);
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown_count[index] > 0) begin
        $display("FAIL %0s: unknown in %0d cycles from %0d to %0d", output_name[index],
                 unknown_count[index], first_unknown[index], last_unknown[index]);
      end
    end
    $display("end: %0d cycles checked, %0d unknown samples", cycle, failures);
    if (failures == 0) begin
      $display("PASS xprop");
    end else begin
      $display("FAIL xprop");
    end
    $finish;
  end

endmodule
