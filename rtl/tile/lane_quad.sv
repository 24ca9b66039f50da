// ============================================================================
// lane_quad.sv  Four lanes sharing one weight SRAM
// ============================================================================

module lane_quad (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic                   computing,
  input  logic [3:0][3:0][7:0]   table_start,    // [group slot][lane]
  input  logic [1:0]             group_last,
  input  logic [11:0]            length,
  input  logic [15:0]            base,
  input  logic                   slide,
  input  logic [31:0][7:0]       window,
  input  logic [63:0]            read_data,
  input  logic                   result_sent,
  output logic                   read_enable,
  output logic [7:0]             read_address,
  output logic [3:0]             passed,
  output logic [3:0][31:0]       result,
  output logic [3:0]             result_valid,
  output logic [3:0]             result_load
);

  logic [1:0]       turn;
  logic [3:0][1:0]  row_slot;
  logic [3:0][7:0]  row_address;
  logic [1:0]       following_slot;
  logic [3:0][7:0]  following_start;
  logic [3:0]       landing_free;

  logic             arrive_valid;
  logic [1:0]       arrive_lane;

  logic [3:0][15:0] next_min;
  logic [3:0][15:0] segment_next;

  logic [3:0][7:0]  decoded_value;
  logic [15:0]      decoded_head;
  logic [3:1][4:0]  decoded_step;
  logic             decoded_end;
  logic [2:0]       decoded_count;
  logic [3:0]       decoded_gap;
  logic [15:0]      decoded_next_min;
  logic [15:0]      decoded_segment_next;

  // Round-robin read slot
  always_ff @(posedge clk) begin
    if (rst || start) begin
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  // A read is issued only when the landing register is empty or hands its
  // word on this cycle, so the word lands in a free register. No other word
  // of the lane is in flight then.
  assign read_enable  = computing & landing_free[turn];
  assign read_address = row_address[turn];

  assign following_slot  = (row_slot[arrive_lane] == group_last) ? 2'd0 : row_slot[arrive_lane] + 2'd1;
  assign following_start = table_start[following_slot];

  // Row pointers
  // A lane's next read is four cycles after its last one, so the row end
  // decoded from the word that just landed can move the pointer to the row
  // of the next segment in time, and no word count is kept.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst || start) begin
        row_slot[i]    <= 2'd0;
        row_address[i] <= table_start[0][i];
      end else if (arrive_valid && (arrive_lane == 2'(i)) && decoded_end) begin
        row_slot[i]    <= following_slot;
        row_address[i] <= following_start[i];
      end else if (read_enable && (turn == 2'(i))) begin
        row_address[i] <= row_address[i] + 8'd1;
      end
    end
  end

  // Arrival next cycle
  always_ff @(posedge clk) begin
    if (rst || start) begin
      arrive_valid <= 1'b0;
      arrive_lane  <= 2'd0;
    end else begin
      arrive_valid <= read_enable;
      arrive_lane  <= turn;
    end
  end

  // Decoder shared by the four lanes
  weight_decoder u_decoder (
    .word             (read_data),
    .next_min         (next_min[arrive_lane]),
    .segment_next     (segment_next[arrive_lane]),
    .length           (length),
    .value            (decoded_value),
    .head             (decoded_head),
    .step             (decoded_step),
    .row_end          (decoded_end),
    .count            (decoded_count),
    .first_gap        (decoded_gap),
    .next_min_out     (decoded_next_min),
    .segment_next_out (decoded_segment_next)
  );

  // Lanes
  for (genvar i = 0; i < 4; i++) begin : gen_lane
    mac_lane u_lane (
      .clk                 (clk),
      .rst                 (rst),
      .start               (start),
      .length              (length),
      .base                (base),
      .slide               (slide),
      .window              (window),
      .arrive              (arrive_valid && (arrive_lane == 2'(i))),
      .arrive_count        (decoded_count),
      .arrive_value        (decoded_value),
      .arrive_head         (decoded_head),
      .arrive_step         (decoded_step),
      .arrive_end          (decoded_end),
      .arrive_gap          (decoded_gap),
      .arrive_next_min     (decoded_next_min),
      .arrive_segment_next (decoded_segment_next),
      .result_sent         (result_sent),
      .landing_free        (landing_free[i]),
      .passed              (passed[i]),
      .next_min            (next_min[i]),
      .segment_next        (segment_next[i]),
      .result              (result[i]),
      .result_valid        (result_valid[i]),
      .result_load         (result_load[i])
    );
  end

endmodule
