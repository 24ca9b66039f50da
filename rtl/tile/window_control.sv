// ============================================================================
// window_control.sv  Window advance, block fetch and buffer release
// ============================================================================

module window_control (
  input  logic             clk,
  input  logic             rst,
  input  logic             job_reset,
  input  logic             computing,
  input  logic             job_done,
  input  logic [15:0]      passed,
  input  logic [7:0]       block_last,
  input  logic [1:0]       group_last,
  input  logic [15:0]      vector_last,
  input  logic [1:0][8:0]  filled,
  input  logic [1:0]       writing,
  input  logic             write_index,
  input  logic             write_last,
  input  logic [63:0]      write_data,
  input  logic [1:0][63:0] activation_data,
  output logic [15:0]      base,
  output logic             slide,
  output logic [3:0]       slot_write,
  output logic [63:0]      block_data,
  output logic [1:0]       read_enable,
  output logic [7:0]       read_address,
  output logic             release_buffer,
  output logic             release_index
);

  // Next block to enter the window, at position base + 32
  logic        next_buffer;
  logic [7:0]  next_address;
  logic [1:0]  next_slot;
  logic [15:0] next_vector;
  logic        fetched;
  logic        held;
  logic [63:0] held_data;
  logic        aligned;
  logic        finished;

  logic        address_end;
  logic        vector_end;
  logic        job_end;
  logic        following_buffer;
  logic [7:0]  following_address;
  logic [1:0]  following_slot;
  logic        next_ready;
  logic        next_hit;
  logic        following_ready;
  logic        following_hit;
  logic        index_after;
  logic [8:0]  next_filled;
  logic [8:0]  following_filled;
  logic        aligned_stay;
  logic        aligned_slide;
  logic        available;
  logic        keep;
  logic        capture;
  logic        target_buffer;
  logic        target_ready;
  logic        fetch;
  logic        abandon;

  // Successor block
  assign address_end       = next_address == block_last;
  assign vector_end        = address_end & (next_slot == group_last);
  assign job_end           = vector_end & (next_vector == vector_last);
  assign following_buffer  = next_buffer ^ vector_end;
  assign following_address = address_end ? 8'd0 : next_address + 8'd1;
  assign following_slot    = vector_end ? 2'd0 : (address_end ? next_slot + 2'd1 : next_slot);

  // Block sources
  // A block is ready once written. A load write to the block's own word is
  // taken from the load data in the same cycle, because the SRAM port is
  // busy with that write and usually with the next one too.
  assign next_ready      = !finished & (filled[next_buffer] > {1'b0, next_address});
  assign next_hit        = (|writing) & aligned;
  assign following_ready = !job_end & (filled[following_buffer] > {1'b0, following_address});
  assign following_hit   = !job_end & writing[following_buffer] & (filled[following_buffer] == {1'b0, following_address});

  assign available  = held | fetched | next_hit;
  assign block_data = held ? held_data : (fetched ? activation_data[next_buffer] : write_data);

  // Write alignment for the next cycle
  // The next write goes to the block at base + 32 exactly when the write
  // position equals it. The flag is registered for both outcomes of the
  // slide, so the slide itself waits on no address compare.
  assign index_after      = write_index ^ (|writing & write_last);
  assign next_filled      = filled[next_buffer] + {8'd0, writing[next_buffer]};
  assign following_filled = filled[following_buffer] + {8'd0, writing[following_buffer]};
  assign aligned_stay     = !finished & (index_after == next_buffer) & (next_filled == {1'b0, next_address});
  assign aligned_slide    = !job_end & (index_after == following_buffer) & (following_filled == {1'b0, following_address});

  // Slide on a 16-input AND of registered flags
  assign slide = computing & available & (&passed);

  for (genvar k = 0; k < 4; k++) begin : gen_slot_write
    assign slot_write[k] = slide & (base[4:3] == 2'(k));
  end

  // Fetch for the next cycle
  // The block at base + 32 is kept in a register once it has been read or
  // written, so it is read only once and later load writes to its SRAM no
  // longer hold the window back.
  assign keep    = !slide & available;
  assign capture = slide ? following_hit : available & !held;

  assign target_buffer = slide ? following_buffer : next_buffer;
  assign target_ready  = slide ? following_ready : next_ready & !held & !fetched;
  assign fetch         = target_ready & !writing[target_buffer];
  assign read_address  = slide ? following_address : next_address;
  assign read_enable[0] = fetch & !target_buffer;
  assign read_enable[1] = fetch & target_buffer;

  // A buffer is free once the window has taken its last block. When every
  // lane ends its rows early, the job's last packet can leave before the
  // window reaches the end of the last vector, and the window stops with
  // computing. That vector's buffer is released at job_done instead, or its
  // credit would never return to the top.
  assign abandon        = job_done & !finished;
  assign release_buffer = (slide & vector_end) | abandon;
  assign release_index  = next_buffer;

  // The base starts 32 below position 0, so four ordinary slides fill the
  // window as the first words of a job are written. Every lane has passed
  // base + 8 then, and the lanes compute from the end of the load.
  always_ff @(posedge clk) begin
    if (rst || job_reset) begin
      base         <= 16'hFFE0;
      next_buffer  <= 1'b0;
      next_address <= 8'd0;
      next_slot    <= 2'd0;
      next_vector  <= 16'd0;
      fetched      <= 1'b0;
      held         <= 1'b0;
      aligned      <= 1'b1;
      finished     <= 1'b0;
    end else begin
      fetched <= fetch;
      held    <= keep | (slide & following_hit);
      aligned <= !abandon & (slide ? aligned_slide : aligned_stay);
      if (slide) begin
        base         <= base + 16'd8;
        next_buffer  <= following_buffer;
        next_address <= following_address;
        next_slot    <= following_slot;
        next_vector  <= next_vector + {15'd0, vector_end};
      end
      finished <= abandon | (slide ? job_end : finished);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_data <= slide ? write_data : block_data;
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

  // Alignment check against the write position
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && !job_reset) begin
      assert (aligned == (!finished & (write_index == next_buffer) & (filled[next_buffer] == {1'b0, next_address})));
    end
  end
  `endif

endmodule
