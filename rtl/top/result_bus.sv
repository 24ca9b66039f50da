// ============================================================================
// result_bus.sv  Result beats, requests and credits along the spine
// ============================================================================

module result_bus
  import mac_pkg::*;
(
  input  logic              clk,
  input  logic [3:0]        pair_rst_n,
  input  logic              scan_en,
  input  logic              bist_active,

  // Tile ports
  input  logic [7:0]        tile_busy,
  input  logic [7:0]        tile_act_credit,
  input  logic [7:0]        tile_request,
  input  logic [7:0]        tile_valid,
  input  logic [7:0][144:0] tile_beat,
  input  logic [7:0]        tile_tag,
  output logic [7:0]        tile_credit,

  // Tile status registered at its pair
  output logic [3:0]        pair_active,
  output logic              wake,
  output logic [7:0]        act_credit,
  output logic [7:0]        segment_end,

  // East end
  output logic [7:0]        request,
  output logic              arrive_valid,
  output logic [2:0]        arrive_tile,
  output logic [145:0]      arrive_data,
  input  logic [7:0]        credit
);

  localparam int PAIRS = TILES / 2;

  logic [PAIRS-1:0]        stage_in_valid;
  logic [PAIRS-1:0]        stage_valid;
  logic [PAIRS-1:0][2:0]   stage_tile;
  logic [PAIRS-1:0][145:0] stage_data;

  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
    localparam int NORTH = p;
    localparam int SOUTH = p + PAIRS;

    // ========================================================================
    // Beat stage
    // ========================================================================

    // One stage at each pair, west to east. Tiles drive zero beats while not
    // valid, and the arbiter gives every beat its own arrival cycle at the
    // east end, so at most one source of a stage is valid and the stage
    // takes the OR of them. The beat carries its tile and job tag.
    logic         previous_valid;
    logic [2:0]   previous_tile;
    logic [145:0] previous_data;
    logic         in_valid;
    logic [2:0]   in_tile;
    logic [145:0] in_data;

    if (p == 0) begin : gen_first
      assign previous_valid = 1'b0;
      assign previous_tile  = 3'd0;
      assign previous_data  = '0;
    end else begin : gen_next
      assign previous_valid = stage_valid[p-1];
      assign previous_tile  = stage_tile[p-1];
      assign previous_data  = stage_data[p-1];
    end

    assign in_valid = previous_valid | tile_valid[NORTH] | tile_valid[SOUTH];
    assign in_tile  = previous_tile | ({3{tile_valid[NORTH]}} & 3'(NORTH)) | ({3{tile_valid[SOUTH]}} & 3'(SOUTH));
    assign in_data  = previous_data |
                      {tile_tag[NORTH] & tile_valid[NORTH], tile_beat[NORTH]} |
                      {tile_tag[SOUTH] & tile_valid[SOUTH], tile_beat[SOUTH]};

    assign stage_in_valid[p] = in_valid;

    // Each pair's registers take the tile reset of that pair, which is
    // pipelined along the spine like the load bus, so no reset wire runs
    // from the west synchronizer to the east pairs.
    logic pair_reset_n;

    assign pair_reset_n = pair_rst_n[p];

    always_ff @(posedge clk) begin
      if (!pair_reset_n) begin
        stage_valid[p] <= 1'b0;
      end else begin
        stage_valid[p] <= in_valid;
      end
    end

    // Stage gate
    //
    // The stage is clocked once more after a beat, so it returns to zero.
    // The gate is clocked early, so its enable takes only registers and
    // tile pins of this pair. The previous pair's valid and BIST arrive
    // through registers here, BIST one cycle late like each tile's mbist_q.
    logic         previous_valid_copy;
    logic         bist_copy;
    logic         stage_enable;
    logic         stage_clk;
    logic [2:0]   tile;
    logic [145:0] data;

    if (p == 0) begin : gen_first_copy
      assign previous_valid_copy = 1'b0;
    end else begin : gen_next_copy
      // The copy takes in_valid without the previous pair's reset, so that
      // synthesis cannot merge it with stage_valid[p-1]. It can only be 1
      // more often, while that pair is in reset.
      always_ff @(posedge clk) begin
        previous_valid_copy <= stage_in_valid[p-1];
      end
    end

    // Each pair's own reset also keeps synthesis from merging the four
    // BIST copies into one register
    always_ff @(posedge clk) begin
      if (!pair_reset_n) begin
        bist_copy <= 1'b0;
      end else begin
        bist_copy <= bist_active;
      end
    end

    assign stage_enable = previous_valid_copy || tile_valid[NORTH] || tile_valid[SOUTH] || stage_valid[p] ||
                          !pair_reset_n || bist_copy;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tile <= in_tile;
      data <= in_data;
    end

    assign stage_tile[p] = tile;
    assign stage_data[p] = data;

    `ifndef SYNTHESIS
    // Checks start after 8 cycles in reset. Every flop starts unknown, and a
    // few cycles of a reset pipeline can start low on their own.
    logic [3:0] reset_cycles = 4'd0;
    logic       reset_seen   = 1'b0;

    always_ff @(posedge clk) begin
      if (pair_reset_n) begin
        reset_cycles <= 4'd0;
      end else if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 4'd1;
      end
      if (reset_cycles == 4'd8) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && pair_reset_n) begin
        assert ($countones({previous_valid, tile_valid[NORTH], tile_valid[SOUTH]}) <= 1);
      end
    end

    // A stage whose inputs change has its gate open
    always_ff @(posedge clk) begin
      if (reset_seen) begin
        assert (stage_enable || scan_en || ({in_tile, in_data} == {tile, data}))
          else $error("result stage %0d changes with its gate closed", p);
      end
    end
    `endif

    // ========================================================================
    // Tile status
    // ========================================================================

    always_ff @(posedge clk) begin
      if (!pair_reset_n) begin
        pair_active[p]    <= 1'b0;
        act_credit[NORTH] <= 1'b0;
        act_credit[SOUTH] <= 1'b0;
      end else begin
        pair_active[p]    <= tile_busy[NORTH] | tile_busy[SOUTH] | tile_act_credit[NORTH] | tile_act_credit[SOUTH] |
                             tile_request[NORTH] | tile_request[SOUTH] | tile_valid[NORTH] | tile_valid[SOUTH];
        act_credit[NORTH] <= tile_act_credit[NORTH];
        act_credit[SOUTH] <= tile_act_credit[SOUTH];
      end
    end

    assign segment_end[NORTH] = stage_valid[p] && stage_data[p][144] && (stage_tile[p] == 3'(NORTH));
    assign segment_end[SOUTH] = stage_valid[p] && stage_data[p][144] && (stage_tile[p] == 3'(SOUTH));

    // ========================================================================
    // Requests and credits
    // ========================================================================

    // Requests take as many stages as the beats, so the request that
    // arrives with a packet's last beat already shows the packet after it.
    // Credits leave a register at the east end and take one more stage for
    // each pair they pass.
    for (genvar side = 0; side < 2; side++) begin : gen_side
      localparam int TILE           = p + side * PAIRS;
      localparam int REQUEST_STAGES = PAIRS - p;
      localparam int CREDIT_STAGES  = PAIRS - 1 - p;

      logic [REQUEST_STAGES-1:0] request_stage;

      // Request stage i stands at pair p + i and takes that pair's reset
      for (genvar i = 0; i < REQUEST_STAGES; i++) begin : gen_request
        always_ff @(posedge clk) begin
          if (!pair_rst_n[p + i]) begin
            request_stage[i] <= 1'b0;
          end else if (i == 0) begin
            request_stage[i] <= tile_request[TILE];
          end else begin
            request_stage[i] <= request_stage[(i == 0) ? 0 : i - 1];
          end
        end
      end

      assign request[TILE] = request_stage[REQUEST_STAGES-1];

      if (CREDIT_STAGES == 0) begin : gen_near
        assign tile_credit[TILE] = credit[TILE];
      end else begin : gen_far
        logic [CREDIT_STAGES-1:0] credit_stage;

        // Credit stage i stands at pair PAIRS-1-i and takes that pair's reset
        for (genvar i = 0; i < CREDIT_STAGES; i++) begin : gen_credit
          always_ff @(posedge clk) begin
            if (!pair_rst_n[PAIRS - 1 - i]) begin
              credit_stage[i] <= 1'b0;
            end else if (i == 0) begin
              credit_stage[i] <= credit[TILE];
            end else begin
              credit_stage[i] <= credit_stage[(i == 0) ? 0 : i - 1];
            end
          end
        end

        assign tile_credit[TILE] = credit_stage[CREDIT_STAGES-1];
      end
    end
  end

  // Tile status and the last beat stage one cycle ahead: every bit of
  // pair_active and arrive_valid is 1 only after a cycle in which wake was 1
  assign wake = ((tile_busy | tile_act_credit | tile_request | tile_valid) != 8'd0) ||
                stage_valid[PAIRS-2];

  assign arrive_valid = stage_valid[PAIRS-1];
  assign arrive_tile  = stage_tile[PAIRS-1];
  assign arrive_data  = stage_data[PAIRS-1];

endmodule
