// ============================================================================
// reg_block.sv  AXI4-Lite register slave on the register clock
// ============================================================================

module reg_block (
  input  logic        clk,
  input  logic        early_rst_n,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:2] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // Core values, read as they stand
  input  logic [31:0] status,
  input  logic [31:0] jobs_done,
  input  logic [31:0] layer_cycles,
  input  logic [31:0] load_cycles,
  input  logic [31:0] steals,
  input  logic [47:0] bist_fail_map,

  // Core events, each held two core cycles
  input  logic        event_done,
  input  logic [8:0]  event_error,
  input  logic        event_abort,
  input  logic        event_bist_done
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG       = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS   = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] ADDRESS_ERROR        = 10'h005;
  localparam logic [9:0] ADDRESS_JOBS_DONE    = 10'h006;
  localparam logic [9:0] ADDRESS_LAYER_CYCLES = 10'h007;
  localparam logic [9:0] ADDRESS_LOAD_CYCLES  = 10'h008;
  localparam logic [9:0] ADDRESS_STEALS       = 10'h009;
  localparam logic [9:0] ADDRESS_BIST_FAIL_LO = 10'h00a;
  localparam logic [9:0] ADDRESS_BIST_FAIL_HI = 10'h00b;
  localparam logic [9:0] ADDRESS_SCRATCH      = 10'h00c;

  localparam logic [31:0] VALUE_ID     = 32'h4d4d_4143;
  localparam logic [31:0] VALUE_CONFIG = 32'h0120_1008;

  logic        port_rst;
  logic        write_ready;
  logic        write_pending;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_ready;
  logic        read_pending;
  logic [9:0]  read_address;
  logic [31:0] read_value;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [8:0]  error_status;
  logic [31:0] scratch;

  // Readies and responses are held low from the early reset tap on
  assign port_rst = !early_rst_n || !rst_n;

  // The readies, response valids and irq are also cleared asynchronously by
  // the early tap, because clk_reg is held while both resets are asserted
  // and these pins must still be known from power-up. The kit's scan flops
  // have no asynchronous reset, so these are the block's only flops without
  // scan. The tap is released on a core edge and clk_reg is divided from the
  // core clock, so recovery and removal are timed like any other path.

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // Address and data are taken together, only once both are offered
  always_ff @(posedge clk or negedge early_rst_n) begin
    if (!early_rst_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else if (port_rst) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready   <= !write_ready && !write_pending && !s_axil_bvalid && s_axil_awvalid && s_axil_wvalid;
      s_axil_bvalid <= write_pending || (s_axil_bvalid && !s_axil_bready);
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (write_ready) begin
      write_address <= s_axil_awaddr[11:2];
      write_data    <= s_axil_wdata;
      write_strobe  <= s_axil_wstrb;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_bresp   = 2'b00;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_error;
  logic       write_scratch;
  logic [3:0] irq_status_set;
  logic [3:0] irq_status_clear;
  logic [8:0] error_clear;

  assign write_irq_status = write_pending && (write_address == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = write_pending && (write_address == ADDRESS_IRQ_ENABLE);
  assign write_error      = write_pending && (write_address == ADDRESS_ERROR);
  assign write_scratch    = write_pending && (write_address == ADDRESS_SCRATCH);

  assign irq_status_set   = {event_bist_done, event_abort, (event_error != 9'd0), event_done};
  assign irq_status_clear = (write_irq_status && write_strobe[0]) ? write_data[3:0] : 4'd0;

  always_comb begin
    error_clear = 9'd0;
    if (write_error) begin
      if (write_strobe[0]) begin
        error_clear[7:0] = write_data[7:0];
      end
      if (write_strobe[1]) begin
        error_clear[8] = write_data[8];
      end
    end
  end

  // A hardware set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status   <= 4'd0;
      error_status <= 9'd0;
      irq_enable   <= 4'd0;
      scratch      <= 32'd0;
    end else begin
      irq_status   <= (irq_status & ~irq_status_clear) | irq_status_set;
      error_status <= (error_status & ~error_clear) | event_error;
      if (write_irq_enable && write_strobe[0]) begin
        irq_enable <= write_data[3:0];
      end
      for (int b = 0; b < 4; b++) begin
        if (write_scratch && write_strobe[b]) begin
          scratch[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge early_rst_n) begin
    if (!early_rst_n) begin
      irq <= 1'b0;
    end else if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= ((irq_status & irq_enable) != 4'd0);
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  always_ff @(posedge clk or negedge early_rst_n) begin
    if (!early_rst_n) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else if (port_rst) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_ready    <= !read_ready && !read_pending && !s_axil_rvalid && s_axil_arvalid;
      s_axil_rvalid <= read_pending || (s_axil_rvalid && !s_axil_rready);
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (read_ready) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  always_comb begin
    case (read_address)
      ADDRESS_ID:           read_value = VALUE_ID;
      ADDRESS_CONFIG:       read_value = VALUE_CONFIG;
      ADDRESS_STATUS:       read_value = status;
      ADDRESS_IRQ_STATUS:   read_value = {28'd0, irq_status};
      ADDRESS_IRQ_ENABLE:   read_value = {28'd0, irq_enable};
      ADDRESS_ERROR:        read_value = {23'd0, error_status};
      ADDRESS_JOBS_DONE:    read_value = jobs_done;
      ADDRESS_LAYER_CYCLES: read_value = layer_cycles;
      ADDRESS_LOAD_CYCLES:  read_value = load_cycles;
      ADDRESS_STEALS:       read_value = steals;
      ADDRESS_BIST_FAIL_LO: read_value = {8'd0, bist_fail_map[23:0]};
      ADDRESS_BIST_FAIL_HI: read_value = {8'd0, bist_fail_map[47:24]};
      ADDRESS_SCRATCH:      read_value = scratch;
      default:              read_value = 32'd0;
    endcase
  end

  // The read value is taken on the edge at which a write in the same
  // handshake cycle lands, so such a read returns the old contents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_rdata <= 32'd0;
    end else if (read_pending) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rresp   = 2'b00;

endmodule
