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
  input  logic [15:0]          lane_load,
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

  logic [2:0]       granted;
  logic [1:0]       quad;
  logic [1:0]       segment_slot;
  logic [15:0]      segment_vector;
  logic [15:0]      vector_count;
  logic             vector_advance;
  logic             complete;
  logic             credit_held;
  logic             last_beat;
  logic             vector_end;
  logic             job_last;
  logic [15:0]      lanes_kept;
  logic [15:0]      lanes_last_sent;
  logic             complete_kept;
  logic             complete_sent;
  logic [1:0]       slot_step;
  logic             send;

  // The packet at the head is complete once every lane holds its sum and
  // stays so to its last beat. A credit comes straight from the pin and
  // sends its beat in the same cycle, because the top reserves the cycle in
  // which that beat reaches the east end.
  assign complete    = computing & ((quad != 2'd0) | (&lane_valid));
  assign credit_held = granted != {1'b0, quad};
  assign last_beat   = quad == 2'd3;
  assign vector_end  = segment_slot == group_last;
  assign job_last    = vector_end & (segment_vector == vector_last);

  // Packet state after a beat is sent or kept
  // A sent quad keeps only a sum that lands in the same cycle. Only the
  // fourth beat brings the next packet to the head.
  assign lanes_kept      = lane_valid | lane_load;
  assign lanes_last_sent = {lane_load[15:12], lanes_kept[11:0]};
  assign complete_kept   = computing & ((quad != 2'd0) | (&lanes_kept));
  assign complete_sent   = computing & !(last_beat & job_last) & (!last_beat | (&lanes_last_sent));

  assign slot_step = vector_end ? 2'd0 : segment_slot + 2'd1;

  // The vector count takes its increment one cycle late, so that the credit
  // reaches a single flop of it and not the carry chain.
  assign segment_vector = vector_count + 16'(vector_advance);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      vector_count <= 16'd0;
    end else begin
      vector_count <= segment_vector;
    end
  end

  // Next state for both values of the credit
  // The credit is the only input not registered at the pin, so every next
  // value is built for both of its values from registered state alone, and
  // the credit only selects between them at the flops. Resets are applied
  // ahead of that select.
  logic [1:0]       send_case;
  logic [1:0][3:0]  sent_case;
  logic [1:0]       done_case;
  logic [1:0][1:0]  quad_case;
  logic [1:0][1:0]  slot_case;
  logic [1:0]       advance_case;
  logic [1:0][2:0]  granted_case;
  logic [1:0]       request_case;
  logic [1:0]       valid_case;

  for (genvar c = 0; c < 2; c++) begin : gen_credit
    logic       segment_end;
    logic [2:0] granted_next;
    logic       complete_next;

    assign send_case[c] = complete & (credit_held | 1'(c));
    assign segment_end  = send_case[c] & last_beat;
    assign done_case[c] = segment_end & job_last;

    for (genvar q = 0; q < 4; q++) begin : gen_sent
      assign sent_case[c][q] = send_case[c] & (quad == 2'(q));
    end

    // Segment sequence
    assign quad_case[c]    = (rst || start) ? 2'd0 : quad + 2'(send_case[c]);
    assign slot_case[c]    = (rst || start) ? 2'd0 : segment_end ? slot_step : segment_slot;
    assign advance_case[c] = !(rst || start) & segment_end & vector_end;

    // Credits received for the packet at the head
    assign granted_next    = segment_end ? 3'd0 : granted + 3'(c);
    assign granted_case[c] = (rst || start) ? 3'd0 : granted_next;

    // Request
    // The flop holds the state of the coming cycle, so the request rises in
    // the cycle the last sum of a packet lands and falls with its fourth
    // credit. At a segment end it already shows the next packet.
    assign complete_next   = send_case[c] ? complete_sent : complete_kept;
    assign request_case[c] = !rst & complete_next & (granted_next != 3'(RESULT_CREDITS));

    assign valid_case[c] = !rst & send_case[c];
  end

  assign send      = send_case[credit];
  assign quad_sent = sent_case[credit];
  assign job_done  = done_case[credit];

  always_ff @(posedge clk) begin
    quad           <= quad_case[credit];
    segment_slot   <= slot_case[credit];
    vector_advance <= advance_case[credit];
    granted        <= granted_case[credit];
    result_request <= request_case[credit];
    result_valid   <= valid_case[credit];
  end

  // Output beat, zero between beats so that the top can OR two tiles
  always_ff @(posedge clk) begin
    if (rst || !send) begin
      result_data <= '0;
      result_user <= '0;
      result_last <= 1'b0;
    end else begin
      result_data <= {lane_result[4*quad+3], lane_result[4*quad+2], lane_result[4*quad+1], lane_result[4*quad]};
      result_user <= {segment_vector[7:0], group_index[segment_slot], quad};
      result_last <= last_beat;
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
