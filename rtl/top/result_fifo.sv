// ============================================================================
// result_fifo.sv  Output FIFO of result beats at the east end
// ============================================================================

module result_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 146
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_active,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;
  logic                        empty;
  logic                        write;
  logic                        read;
  logic [WIDTH-1:0]            head;

  // An empty FIFO passes the arriving beat straight on
  assign empty     = (count == '0);
  assign out_valid = empty ? in_valid : 1'b1;
  assign out_data  = empty ? in_data : head;
  assign pop       = out_valid && out_ready;
  assign read      = !empty && out_ready;
  assign write     = in_valid && !(empty && out_ready);

  // Entries, each behind its own gate so that they need no hold multiplexer
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((write && (write_pointer == POINTER_BITS'(i))) || !rst_n || bist_active),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign entries[i] = entry;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_pointer == POINTER_BITS'(i)}} & entries[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count         <= count + COUNT_BITS'(write) - COUNT_BITS'(read);
    end
  end

  `ifndef SYNTHESIS
  // Checks start after 8 cycles in reset. Every flop starts unknown, and a
  // few cycles of a reset pipeline can start low on their own.
  logic [3:0] reset_cycles = 4'd0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // The arbiter grants only beats that the FIFO has room for
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(write && !read && (count == COUNT_BITS'(DEPTH))));
    end
  end
  `endif

endmodule
