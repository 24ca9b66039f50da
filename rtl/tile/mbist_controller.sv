// ============================================================================
// mbist_controller.sv  March C- over the six tile SRAMs
// ============================================================================

module mbist_controller (
  input  logic            clk,
  input  logic            rst,
  input  logic            enable,
  input  logic [5:0][63:0] read_data,
  output logic            select,
  output logic            sram_enable,
  output logic            sram_write,
  output logic [7:0]      sram_address,
  output logic            sram_value,
  output logic            active,
  output logic            done,
  output logic [5:0]      fail
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    FINISHED
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       write_value;
  logic       read_value;
  logic       read_op;
  logic       descending;
  logic       two_ops;
  logic       element_end;
  logic       next_descending;
  logic [1:0] drain_count;

  // Compare pipeline: operation issued, then data out of the SRAM
  logic       check_issued;
  logic       check_now;
  logic       expect_issued;
  logic       expect_now;

  // March C- elements
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign two_ops         = (element != 3'd0) & (element != 3'd5);
  assign read_op         = (element == 3'd5) | (two_ops & !phase);
  assign write_value     = (element == 3'd1) | (element == 3'd3);
  assign read_value      = (element == 3'd2) | (element == 3'd4);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign element_end     = (!two_ops | phase) & (address == (descending ? 8'd0 : 8'd255));

  // The clock stays on until the controller is back in IDLE, so that a
  // finished run can leave FINISHED after enable falls and a later run starts
  assign active = enable | (state != IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      element     <= 3'd0;
      address     <= 8'd0;
      phase       <= 1'b0;
      drain_count <= 2'd0;
      select      <= 1'b0;
      done        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (enable) begin
            state   <= MARCH;
            element <= 3'd0;
            address <= 8'd0;
            phase   <= 1'b0;
            select  <= 1'b1;
            done    <= 1'b0;
          end
        end
        MARCH: begin
          if (!enable) begin
            state  <= IDLE;
            select <= 1'b0;
          end else if (element_end) begin
            phase <= 1'b0;
            if (element == 3'd5) begin
              state       <= DRAIN;
              drain_count <= 2'd0;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end
          end else if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase   <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (!enable) begin
            state  <= IDLE;
            select <= 1'b0;
          end else if (drain_count == 2'd2) begin
            state  <= FINISHED;
            select <= 1'b0;
            done   <= 1'b1;
          end
        end
        default: begin
          if (!enable) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // SRAM operation registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable   <= 1'b0;
      sram_write    <= 1'b0;
      sram_address  <= 8'd0;
      sram_value    <= 1'b0;
      check_issued  <= 1'b0;
      expect_issued <= 1'b0;
    end else begin
      sram_enable   <= (state == MARCH) & enable;
      sram_write    <= !read_op;
      sram_address  <= address;
      sram_value    <= write_value;
      check_issued  <= (state == MARCH) & enable & read_op;
      expect_issued <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_now  <= 1'b0;
      expect_now <= 1'b0;
    end else begin
      check_now  <= check_issued;
      expect_now <= expect_issued;
    end
  end

  // Fail bits, one per SRAM
  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 6'd0;
    end else if ((state == IDLE) && enable) begin
      fail <= 6'd0;
    end else if (check_now) begin
      for (int m = 0; m < 6; m++) begin
        if (read_data[m] != {64{expect_now}}) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

endmodule
