// ============================================================================
// mac_lane.sv  Lane buffer, window flags, select and MAC
// ============================================================================

module mac_lane (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [11:0]       length,
  input  logic [15:0]       base,
  input  logic              slide,
  input  logic [31:0][7:0]  window,
  input  logic              arrive,
  input  logic [2:0]        arrive_count,
  input  logic [3:0][7:0]   arrive_value,
  input  logic [15:0]       arrive_head,
  input  logic [3:1][4:0]   arrive_step,
  input  logic              arrive_end,
  input  logic [3:0]        arrive_gap,
  input  logic [15:0]       arrive_next_min,
  input  logic [15:0]       arrive_segment_next,
  input  logic              result_sent,
  output logic              landing_free,
  output logic              passed,
  output logic [15:0]       next_min,
  output logic [15:0]       segment_next,
  output logic [31:0]       result,
  output logic              result_valid,
  output logic              result_load
);

  // Current word, head at entry 0
  // Only the head position is kept in full. Later entries keep their column
  // step from the entry before (gap plus one).
  logic [15:0]      current_head;
  logic [3:0][7:0]  current_value;
  logic [3:1][4:0]  current_step;
  logic             current_end;
  logic [2:0]       current_count;

  // Landing register
  logic [15:0]      landing_head;
  logic [3:0][7:0]  landing_value;
  logic [3:1][4:0]  landing_step;
  logic             landing_end;
  logic [2:0]       landing_count;

  logic             landing_empty;
  logic             stall;
  logic             head_last;
  logic             result_block;
  logic             consume;
  logic [2:0]       remaining;
  logic             refill_landing;
  logic             refill_arrival;
  logic             arrival_landing;

  // Select, multiply and accumulate stages
  logic             select_valid;
  logic [7:0]       select_weight;
  logic [7:0]       select_activation;
  logic             select_last;
  logic             multiply_valid;
  logic [15:0]      multiply_product;
  logic             multiply_last;
  logic [31:0]      accumulator;
  logic [31:0]      sum;
  logic             result_valid_next;

  // Flags for the next cycle
  logic [15:0]      candidate;
  logic [15:0]      distance;
  logic [4:0]       head_step;
  logic [6:0]       near;
  logic             far;
  logic             beyond_8;
  logic             beyond_16;
  logic             beyond_32;
  logic             beyond_40;

  assign landing_empty = landing_count == 3'd0;

  // Consume decision
  // A row end waits while an older sum still occupies the result register or
  // is on its way there, so a short row never overwrites an unsent sum. The
  // row end is always the final entry of its word.
  assign head_last    = current_end & (current_count == 3'd1);
  assign result_block = head_last & (result_valid | (select_valid & select_last) | (multiply_valid & multiply_last));
  assign consume      = (current_count != 3'd0) & !stall & !result_block;
  assign remaining    = current_count - {2'b00, consume};

  // Buffer moves
  assign refill_landing  = (remaining == 3'd0) & !landing_empty;
  assign refill_arrival  = (remaining == 3'd0) & landing_empty & arrive;
  assign arrival_landing = arrive & !refill_arrival;
  assign landing_free    = landing_empty | refill_landing;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      current_count <= 3'd0;
      current_end   <= 1'b0;
      landing_count <= 3'd0;
      landing_end   <= 1'b0;
    end else begin
      if (refill_landing) begin
        current_count <= landing_count;
        current_end   <= landing_end;
      end else if (refill_arrival) begin
        current_count <= arrive_count;
        current_end   <= arrive_end;
      end else begin
        current_count <= remaining;
      end
      if (arrival_landing) begin
        landing_count <= arrive_count;
        landing_end   <= arrive_end;
      end else if (refill_landing) begin
        landing_count <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_landing) begin
      current_head  <= landing_head;
      current_value <= landing_value;
      current_step  <= landing_step;
    end else if (refill_arrival) begin
      current_head  <= arrive_head;
      current_value <= arrive_value;
      current_step  <= arrive_step;
    end else if (consume) begin
      current_head  <= current_head + {11'd0, current_step[1]};
      current_value <= {current_value[3], current_value[3:1]};
      current_step  <= {current_step[3], current_step[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_landing) begin
      landing_head  <= arrive_head;
      landing_value <= arrive_value;
      landing_step  <= arrive_step;
    end
  end

  // Decode base for the next word
  always_ff @(posedge clk) begin
    if (rst) begin
      next_min     <= 16'd0;
      segment_next <= 16'd0;
    end else if (start) begin
      next_min     <= 16'd0;
      segment_next <= {4'd0, length};
    end else if (arrive) begin
      next_min     <= arrive_next_min;
      segment_next <= arrive_segment_next;
    end
  end

  // Head position after this cycle
  // The head after this cycle is a registered position plus at most one
  // step, and the step is added only to the low bits of the distance to the
  // base. With no entry buffered, next_min is a lower bound for the next
  // one. A word that lands in an empty buffer becomes the head at once, at
  // next_min plus its first gap, so only a small add follows the SRAM output.
  // The head is never behind the base, so the 16-bit difference is read as
  // unsigned.
  always_comb begin
    if (remaining != 3'd0) begin
      candidate = current_head;
      head_step = consume ? current_step[1] : 5'd0;
    end else if (!landing_empty) begin
      candidate = landing_head;
      head_step = 5'd0;
    end else begin
      candidate = next_min;
      head_step = refill_arrival ? {1'b0, arrive_gap} : 5'd0;
    end
  end

  assign distance  = candidate - base;
  assign far       = distance[15:6] != 10'd0;
  assign near      = {1'b0, distance[5:0]} + {2'b00, head_step};
  assign beyond_8  = far | (near >= 7'd8);
  assign beyond_16 = far | (near >= 7'd16);
  assign beyond_32 = far | (near >= 7'd32);
  assign beyond_40 = far | (near >= 7'd40);

  // Flags refer to the base after this cycle's slide
  always_ff @(posedge clk) begin
    if (rst || start) begin
      passed <= 1'b1;
      stall  <= 1'b1;
    end else begin
      passed <= slide ? beyond_16 : beyond_8;
      stall  <= slide ? beyond_40 : beyond_32;
    end
  end

  // Select
  always_ff @(posedge clk) begin
    if (rst || start) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= consume;
    end
  end

  always_ff @(posedge clk) begin
    select_weight     <= current_value[0];
    select_activation <= window[current_head[4:0]];
    select_last       <= head_last;
  end

  // Multiply
  always_ff @(posedge clk) begin
    if (rst || start) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_product <= $signed(select_weight) * $signed(select_activation);
    multiply_last    <= select_last;
  end

  // Accumulate
  assign sum = accumulator + {{16{multiply_product[15]}}, multiply_product};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      accumulator <= 32'd0;
    end else if (multiply_valid) begin
      accumulator <= multiply_last ? 32'd0 : sum;
    end
  end

  // The packer sees the sum that loads too, so its request rises in the
  // cycle the last sum of a packet lands
  assign result_load       = !(rst | start) & multiply_valid & multiply_last;
  assign result_valid_next = !(rst | start) & ((result_valid & !result_sent) | (multiply_valid & multiply_last));

  always_ff @(posedge clk) begin
    result_valid <= result_valid_next;
  end

  always_ff @(posedge clk) begin
    if (multiply_valid && multiply_last) begin
      result <= sum;
    end
  end

  // Entry latency check
  // While the lane has not stalled since its buffer was last empty, every
  // word lands straight in the current register and its entry e is selected
  // 2 + e cycles after the SRAM read. Multiply and accumulate follow in fixed
  // stages, so an age of at most 5 at select means at most 8 cycles from the
  // read to the accumulator.
  logic       unstalled;
  logic [2:0] head_age;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      unstalled <= 1'b1;
      head_age  <= 3'd7;
    end else begin
      if ((current_count == 3'd0) && landing_empty) begin
        unstalled <= 1'b1;
      end else if ((current_count != 3'd0) && !consume) begin
        unstalled <= 1'b0;
      end
      if (refill_arrival) begin
        head_age <= 3'd2;
      end else if (refill_landing) begin
        head_age <= 3'd7;
      end else if (head_age != 3'd7) begin
        head_age <= head_age + 3'd1;
      end
    end
  end

  `ifndef SYNTHESIS
  // Checks start after 8 cycles in reset. Every flop starts unknown, and a
  // few cycles of a reset pipeline can start low on their own.
  logic [3:0] reset_cycles = 4'd0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && !start && consume && unstalled) begin
      assert (head_age <= 3'd5);
    end
    if (reset_seen && !rst && !start && arrival_landing) begin
      assert (landing_empty || refill_landing);
    end
  end

  // Window check
  // A slide reloads the slots of base to base + 7, so the lane must need no
  // position below base + 8 after this cycle. An entry is consumed only
  // while its position is in the window. Both distances are taken from the
  // lane's own state, not from its registered flags.
  logic [15:0] slide_offset;
  logic [15:0] consume_offset;

  assign slide_offset   = candidate + {11'd0, head_step} - base;
  assign consume_offset = current_head - base;

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && !start && slide) begin
      assert ($signed(slide_offset) >= 16'sd8);
    end
    if (reset_seen && !rst && !start && consume) begin
      assert (consume_offset < 16'd32);
    end
  end
  `endif

endmodule
