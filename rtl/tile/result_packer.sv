// ============================================================================
// result_packer.sv  Partial sums into four beats per segment
// ============================================================================

module result_packer
  import mac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 computing,
  input  logic [15:0]          lane_valid,
  input  logic [15:0]          lane_valid_next,
  input  logic [15:0][31:0]    lane_result,
  input  logic                 credit,
  input  logic [1:0]           group_last,
  input  logic [15:0]          vector_last,
  input  logic [3:0][5:0]      group_index,
  output logic [3:0]           quad_sent,
  output logic                 job_done,
  output logic                 result_request,
  output logic                 result_valid,
  output logic [127:0]         result_data,
  output logic [15:0]          result_user,
  output logic                 result_last
);

  logic [2:0]  granted;
  logic [2:0]  granted_next;
  logic [1:0]  quad;
  logic [1:0]  quad_next;
  logic [1:0]  segment_slot;
  logic [15:0] segment_vector;
  logic        complete;
  logic        complete_next;
  logic        send;
  logic        segment_end;
  logic        vector_end;

  // The packet at the head is complete once every lane holds its sum and
  // stays so to its last beat. A credit comes straight from the pin and
  // sends its beat in the same cycle, because the top reserves the cycle in
  // which that beat reaches the east end.
  assign complete = computing & ((quad != 2'd0) | (&lane_valid));
  assign send     = complete & ((granted != {1'b0, quad}) | credit);

  for (genvar q = 0; q < 4; q++) begin : gen_sent
    assign quad_sent[q] = send & (quad == 2'(q));
  end

  assign segment_end = send & (quad == 2'd3);
  assign vector_end  = segment_slot == group_last;
  assign job_done    = segment_end & vector_end & (segment_vector == vector_last);

  // Segment sequence
  assign quad_next = quad + 2'(send);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      quad           <= 2'd0;
      segment_slot   <= 2'd0;
      segment_vector <= 16'd0;
    end else begin
      quad <= quad_next;
      if (segment_end) begin
        if (vector_end) begin
          segment_slot   <= 2'd0;
          segment_vector <= segment_vector + 16'd1;
        end else begin
          segment_slot   <= segment_slot + 2'd1;
        end
      end
    end
  end

  // Credits received for the packet at the head
  assign granted_next = segment_end ? 3'd0 : granted + 3'(credit);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      granted <= 3'd0;
    end else begin
      granted <= granted_next;
    end
  end

  // Request
  // The flop holds the state of the coming cycle, so the request rises in
  // the cycle the last sum of a packet lands and falls with its fourth
  // credit. At a segment end it already shows the next packet.
  assign complete_next = computing & !job_done & ((quad_next != 2'd0) | (&lane_valid_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      result_request <= 1'b0;
    end else begin
      result_request <= complete_next & (granted_next != 3'(RESULT_CREDITS));
    end
  end

  // Output beat, zero between beats so that the top can OR two tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !send) begin
      result_data <= '0;
      result_user <= '0;
      result_last <= 1'b0;
    end else begin
      result_data <= {lane_result[4*quad+3], lane_result[4*quad+2], lane_result[4*quad+1], lane_result[4*quad]};
      result_user <= {segment_vector[7:0], group_index[segment_slot], quad};
      result_last <= quad == 2'd3;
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

  // The top grants four credits to one packet and no more until its last
  // beat has left
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && !start) begin
      assert (!(credit && (granted == 3'(RESULT_CREDITS))));
      assert (!(credit && !complete));
    end
  end
  `endif

endmodule
