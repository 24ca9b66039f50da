// ============================================================================
// result_arbiter.sv  Round-robin packet grants against output FIFO room
// ============================================================================

module result_arbiter
  import mac_pkg::*;
#(
  parameter int DEPTH      = 16,
  parameter int TILE_DELAY = 1
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] request,
  input  logic       arrive_valid,
  input  logic       arrive_last,
  input  logic [2:0] arrive_tile,
  input  logic       pop,

  output logic [7:0] credit,
  output logic       busy
);

  localparam int PAIRS      = TILES / 2;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Cycles from a grant to the arrival of its first beat at the east end:
  // the credit register, one stage a pair westwards, the tile, its pair
  // stage and one stage a pair eastwards
  localparam int FIRST_ARRIVAL = 2 + TILE_DELAY;
  localparam int LAST_ARRIVAL  = FIRST_ARRIVAL + 2 * (PAIRS - 1);
  localparam int SLOTS         = LAST_ARRIVAL + RESULT_CREDITS;

  function automatic int arrival(input int pair);
    return FIRST_ARRIVAL + 2 * (PAIRS - 1 - pair);
  endfunction

  logic [7:0]            pending;
  logic [7:0]            eligible;
  logic [PAIRS-1:0]      open;
  logic [SLOTS-1:0]      slots;
  logic [SLOTS-1:0]      reserve;
  logic [2:0]            pointer;
  logic [2:0]            winner;
  logic                  grant;
  logic [COUNT_BITS-1:0] committed;
  logic                  room;
  logic [7:0][1:0]       issue_left;

  // A packet takes four consecutive arrival slots at the east end, so the
  // beats of two packets never meet on the spine and reach the FIFO whole.
  // A pair is open when the slots its next packet would take are free.
  for (genvar p = 0; p < PAIRS; p++) begin : gen_open
    assign open[p] = (slots[arrival(p) +: RESULT_CREDITS] == '0);
  end

  // The FIFO must hold every beat granted and not yet popped, whatever the
  // sink does, because nothing on the spine can wait
  assign room = (committed <= COUNT_BITS'(DEPTH - RESULT_CREDITS));

  // A granted tile waits until its last beat has reached the east end,
  // where its request arrives on the same stages and is current again
  for (genvar t = 0; t < TILES; t++) begin : gen_eligible
    assign eligible[t] = request[t] && !pending[t] && open[t % PAIRS];
  end

  // Round robin from the tile after the last one granted
  always_comb begin
    grant  = 1'b0;
    winner = pointer;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (eligible[pointer + 3'(i)]) begin
        grant  = room;
        winner = pointer + 3'(i);
      end
    end
  end

  always_comb begin
    reserve = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (grant && (32'(winner) % PAIRS == p)) begin
        reserve[arrival(p) +: RESULT_CREDITS] = '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 8'd0;
      pointer   <= 3'd0;
      slots     <= '0;
      committed <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (grant && (winner == 3'(t))) begin
          pending[t] <= 1'b1;
        end else if (arrive_valid && arrive_last && (arrive_tile == 3'(t))) begin
          pending[t] <= 1'b0;
        end
      end
      if (grant) begin
        pointer <= winner + 3'd1;
      end
      slots     <= (slots | reserve) >> 1;
      committed <= committed + (grant ? COUNT_BITS'(RESULT_CREDITS) : '0) - COUNT_BITS'(pop);
    end
  end

  // Credits, four on consecutive cycles from the register after the grant
  for (genvar t = 0; t < TILES; t++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[t]     <= 1'b0;
        issue_left[t] <= 2'd0;
      end else if (grant && (winner == 3'(t))) begin
        credit[t]     <= 1'b1;
        issue_left[t] <= 2'(RESULT_CREDITS - 1);
      end else begin
        credit[t]     <= (issue_left[t] != 2'd0);
        issue_left[t] <= issue_left[t] - 2'(issue_left[t] != 2'd0);
      end
    end
  end

  assign busy = (committed != '0) || (request != 8'd0) || (slots != '0) || (credit != 8'd0);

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

  // Every beat arrives in the slot its grant reserved
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (arrive_valid == slots[0]);
      assert (!(pop && (committed == '0)));
    end
  end
  `endif

endmodule
