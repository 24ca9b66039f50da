// ============================================================================
// row_scheduler.sv  Row group planning, steal and tile room
// ============================================================================

module row_scheduler
  import mac_pkg::*;
(
  input  logic             clk,
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_active,

  // Job context
  input  logic             job_begin,
  input  logic             job_drop,
  output logic [7:0]       job_tiles,

  // Planning, one table beat at a time
  input  logic             plan_valid,
  input  logic [3:0][9:0]  plan_words,
  input  logic             plan_zero,
  input  logic [15:0]      plan_entries,
  output logic             plan_done,
  output logic             plan_fit,

  // Table alignment
  input  logic             align,
  output logic             aligned,

  // Placement of the group at the stream head
  input  logic             place_valid,
  output logic             place_done,
  output logic [2:0]       place_tile,
  output logic             place_first,
  output logic             place_steal,
  output logic [15:0]      head_entries,
  output logic [8:0]       head_beats,
  output logic [3:0][8:0]  place_words,

  // Tile state
  input  logic [7:0]       drained,
  input  logic [7:0][17:0] run_entries,
  input  logic [7:0][15:0] vectors_left,

  output logic             busy
);

  typedef enum logic [2:0] {
    SCAN_IDLE   = 3'd0,
    SCAN_RUN    = 3'd1,
    SCAN_CHECK  = 3'd2,
    SCAN_DECIDE = 3'd3,
    SCAN_COMMIT = 3'd4
  } scan_state_t;

  localparam int TABLE_WIDTH = 55;

  // ==========================================================================
  // Job context
  // ==========================================================================

  logic [7:0][3:0][8:0] reserved_words;
  logic [7:0][2:0]      reserved_groups;
  logic [7:0][17:0]     job_entries;
  logic [7:0]           tile_in_job;
  logic [7:0]           context_valid;
  logic [5:0]           table_count;
  logic [7:0]           can_load;

  assign can_load  = tile_in_job | drained;
  assign job_tiles = tile_in_job;
  assign aligned   = (table_count == 6'd32);

  // ==========================================================================
  // Group table
  // ==========================================================================

  // A group keeps its words in each weight SRAM, its entries and its
  // planned tile. Only groups that fit are stored, so 9 bits hold the words.
  logic                   table_shift;
  logic [TABLE_WIDTH-1:0] table_in;
  logic [TABLE_WIDTH-1:0] table_head;
  logic [3:0][8:0]        head_words;
  logic [2:0]             head_tile;
  logic [2:0]             best_tile;

  assign table_in = {best_tile, plan_entries, plan_words[3][8:0], plan_words[2][8:0],
                     plan_words[1][8:0], plan_words[0][8:0]};

  assign head_words   = table_head[35:0];
  assign head_entries = table_head[51:36];
  assign head_tile    = table_head[54:52];

  plan_table #(
    .DEPTH (JOB_GROUPS),
    .WIDTH (TABLE_WIDTH)
  ) u_plan_table (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .shift       (table_shift),
    .shift_in    (table_in),
    .head        (table_head)
  );

  // ==========================================================================
  // Remaining work of each tile's running job
  // ==========================================================================

  logic [7:0][33:0] work;
  logic [2:0]       engine_tile;
  logic [3:0]       engine_bit;
  logic             engine_load;
  logic [17:0]      engine_entries;
  logic [15:0]      engine_vectors;
  logic [33:0]      engine_sum;
  logic [33:0]      engine_sum_next;

  logic [17:0] engine_select_entries;
  logic [15:0] engine_select_vectors;

  always_comb begin
    engine_select_entries = '0;
    engine_select_vectors = '0;
    for (int t = 0; t < TILES; t++) begin
      engine_select_entries = engine_select_entries | ({18{engine_tile == 3'(t)}} & run_entries[t]);
      engine_select_vectors = engine_select_vectors | ({16{engine_tile == 3'(t)}} & vectors_left[t]);
    end
  end

  // Entries times vectors left, one bit of the vector count a cycle
  assign engine_sum_next = (engine_sum << 1) + (engine_vectors[engine_bit] ? {16'd0, engine_entries} : 34'd0);

  logic [7:0] work_valid;

  for (genvar t = 0; t < TILES; t++) begin : gen_work
    logic work_write;
    logic work_clk;
    logic [33:0] work_value;

    assign work_write = !engine_load && (engine_bit == 4'd0) && (engine_tile == 3'(t));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        work_valid[t] <= 1'b0;
      end else if (work_write) begin
        work_valid[t] <= 1'b1;
      end
    end

    clock_gate u_work_gate (
      .clk         (clk),
      .enable      (work_write || !rst_n || bist_active),
      .test_enable (scan_en),
      .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk) begin
      work_value <= engine_sum_next;
    end

    assign work[t] = work_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_tile <= 3'd0;
      engine_bit  <= 4'd15;
      engine_load <= 1'b1;
    end else if (engine_load) begin
      engine_bit  <= 4'd15;
      engine_load <= 1'b0;
    end else begin
      engine_bit <= engine_bit - 4'd1;
      if (engine_bit == 4'd0) begin
        engine_tile <= engine_tile + 3'd1;
        engine_load <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_load) begin
      engine_entries <= engine_select_entries;
      engine_vectors <= engine_select_vectors;
      engine_sum     <= 34'd0;
    end else begin
      engine_sum <= engine_sum_next;
    end
  end

  // ==========================================================================
  // Tile scan
  // ==========================================================================

  scan_state_t     scan_state;
  logic            mode_place;
  logic [3:0][9:0] op_words;
  logic [15:0]     op_entries;
  logic            op_bad;
  logic [2:0]      op_planned;
  logic [3:0]      issue;

  // Operands of a new scan
  logic [3:0][9:0] source_sums;
  logic            source_zero;
  logic            scan_start;

  assign scan_start  = (scan_state == SCAN_IDLE) && (plan_valid || place_valid);
  assign source_zero = !place_valid && plan_zero;

  for (genvar s = 0; s < 4; s++) begin : gen_source
    assign source_sums[s] = place_valid ? {1'b0, head_words[s]} : plan_words[s];
  end

  // Stage 1: select one tile
  logic            a_valid;
  logic [2:0]      a_tile;
  logic [17:0]     a_entries;
  logic [33:0]     a_work;
  logic [3:0][8:0] a_reserved;
  logic [2:0]      a_groups;
  logic            a_can_load;

  // Stage 2: load and room
  logic            b_valid;
  logic [2:0]      b_tile;
  logic [34:0]     b_load;
  logic            b_room;
  logic            b_can_load;
  logic [3:0][8:0] b_sum_words;
  logic [3:0][8:0] b_minus_words;
  logic [17:0]     b_sum_entries;
  logic [17:0]     b_minus_entries;
  logic [2:0]      b_groups_plus;
  logic [2:0]      b_groups_minus;
  logic            room;

  // Stage 3: best candidate, planned tile, most loaded
  logic            best_valid;
  logic [34:0]     best_load;
  logic [3:0][8:0] best_sum_words;
  logic [17:0]     best_sum_entries;
  logic [2:0]      best_groups;
  logic [2:0]      planned_groups;
  logic [34:0]     planned_load;
  logic [3:0][8:0] planned_minus_words;
  logic [17:0]     planned_minus_entries;
  logic [34:0]     max_other;
  logic            candidate;
  logic            scan_last;

  always_comb begin
    room = (a_groups < 3'(TILE_GROUPS));
    for (int s = 0; s < 4; s++) begin
      if ((11'(a_reserved[s]) + 11'(op_words[s])) > 11'(SRAM_WORDS)) begin
        room = 1'b0;
      end
    end
  end

  assign candidate = b_room && (!mode_place || (b_can_load && (b_tile != op_planned)));
  assign scan_last = b_valid && (b_tile == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n || scan_start || (scan_state != SCAN_RUN)) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= !issue[3];
      b_valid <= a_valid;
    end
  end

  // One-hot tile select
  //
  // A drained tile counts no work whatever its figure holds. The engine
  // visits a tile once in 136 cycles and stops with the stream clock, so a
  // finished job can leave its last figure behind for the next plan.
  logic [7:0]      issue_select;
  logic [17:0]     select_entries;
  logic [33:0]     select_work;
  logic [3:0][8:0] select_reserved;
  logic [2:0]      select_groups;

  always_comb begin
    select_entries  = '0;
    select_work     = '0;
    select_reserved = '0;
    select_groups   = '0;
    for (int t = 0; t < TILES; t++) begin
      issue_select[t] = (issue[2:0] == 3'(t));
      select_entries  = select_entries  | ({18{issue_select[t] && context_valid[t]}} & job_entries[t]);
      select_work     = select_work     | ({34{issue_select[t] && work_valid[t] && !tile_in_job[t] && !drained[t]}} & work[t]);
      select_reserved = select_reserved | ({36{issue_select[t] && context_valid[t]}} & reserved_words[t]);
      select_groups   = select_groups   | ({3{issue_select[t] && context_valid[t]}} & reserved_groups[t]);
    end
  end

  always_ff @(posedge clk) begin
    a_tile     <= issue[2:0];
    a_entries  <= select_entries;
    a_work     <= select_work;
    a_reserved <= select_reserved;
    a_groups   <= select_groups;
    a_can_load <= (can_load & issue_select) != 8'd0;

    b_tile          <= a_tile;
    b_load          <= 35'(a_entries) + 35'(a_work);
    b_room          <= room;
    b_can_load      <= a_can_load;
    b_sum_entries   <= a_entries + 18'(op_entries);
    b_minus_entries <= a_entries - 18'(op_entries);
    b_groups_plus   <= a_groups + 3'd1;
    b_groups_minus  <= a_groups - 3'd1;
    for (int s = 0; s < 4; s++) begin
      b_sum_words[s]   <= a_reserved[s] + op_words[s][8:0];
      b_minus_words[s] <= a_reserved[s] - op_words[s][8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start || ((scan_state == SCAN_DECIDE) && mode_place)) begin
      best_valid <= 1'b0;
      max_other  <= 35'd0;
    end else if (b_valid) begin
      if (candidate && (!best_valid || (b_load < best_load))) begin
        best_valid       <= 1'b1;
        best_tile        <= b_tile;
        best_load        <= b_load;
        best_sum_words   <= b_sum_words;
        best_sum_entries <= b_sum_entries;
        best_groups      <= b_groups_plus;
      end
      if (b_tile == op_planned) begin
        planned_load          <= b_load;
        planned_minus_words   <= b_minus_words;
        planned_minus_entries <= b_minus_entries;
        planned_groups        <= b_groups_minus;
      end else if (b_load > max_other) begin
        max_other <= b_load;
      end
    end
  end

  // ==========================================================================
  // Scan control and decision
  // ==========================================================================

  logic commit_plan;
  logic steal_ready;

  // The wide compare gets a cycle of its own ahead of the decision
  always_ff @(posedge clk) begin
    steal_ready <= (scan_state == SCAN_CHECK) && best_valid && (planned_load >= max_other);
  end

  always_comb begin
    plan_done   = 1'b0;
    plan_fit    = 1'b0;
    place_done  = 1'b0;
    place_steal = 1'b0;
    place_tile  = op_planned;
    if (scan_state == SCAN_DECIDE) begin
      if (!mode_place) begin
        plan_done = 1'b1;
        plan_fit  = !op_bad && best_valid;
      end else if (can_load[op_planned]) begin
        place_done = 1'b1;
      end else if (steal_ready) begin
        place_done  = 1'b1;
        place_steal = 1'b1;
        place_tile  = best_tile;
      end
    end
  end

  assign place_first = !tile_in_job[place_tile];
  assign commit_plan = plan_done && plan_fit;
  assign table_shift = commit_plan || place_done || ((scan_state == SCAN_IDLE) && align && !aligned);

  always_ff @(posedge clk) begin
    if (!rst_n || job_begin || job_drop) begin
      scan_state <= SCAN_IDLE;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          if (scan_start) begin
            if (place_valid && can_load[head_tile]) begin
              scan_state <= SCAN_DECIDE;
            end else begin
              scan_state <= SCAN_RUN;
            end
          end
        end
        SCAN_RUN: begin
          if (scan_last) begin
            scan_state <= SCAN_CHECK;
          end
        end
        SCAN_CHECK: begin
          scan_state <= SCAN_DECIDE;
        end
        SCAN_DECIDE: begin
          // A group that can neither load nor be stolen waits and scans again
          if (mode_place && !place_done) begin
            scan_state <= SCAN_RUN;
          end else if (place_steal) begin
            scan_state <= SCAN_COMMIT;
          end else begin
            scan_state <= SCAN_IDLE;
          end
        end
        SCAN_COMMIT: begin
          scan_state <= SCAN_IDLE;
        end
        default: begin
          scan_state <= SCAN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start || (scan_state == SCAN_DECIDE)) begin
      issue <= 4'd0;
    end else if ((scan_state == SCAN_RUN) && !issue[3]) begin
      issue <= issue + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      mode_place <= place_valid;
      op_words   <= source_sums;
      op_entries <= place_valid ? head_entries : plan_entries;
      op_planned <= head_tile;
      op_bad     <= source_zero;
      for (int s = 0; s < 4; s++) begin
        if (source_sums[s] > 10'(SRAM_WORDS)) begin
          op_bad <= 1'b1;
        end
      end
    end
  end

  // Weight beats of the head group: the longest of its four SRAM regions
  always_comb begin
    head_beats = op_words[0][8:0];
    for (int s = 1; s < 4; s++) begin
      if (op_words[s][8:0] > head_beats) begin
        head_beats = op_words[s][8:0];
      end
    end
  end

  // Words of the head group in each weight SRAM
  for (genvar s = 0; s < 4; s++) begin : gen_place_words
    assign place_words[s] = op_words[s][8:0];
  end

  // ==========================================================================
  // Context updates
  // ==========================================================================

  // Context writes share one data path: a steal takes from the planned tile
  // in the decision cycle and adds to the thief in the cycle after it
  logic            context_write;
  logic            write_victim;
  logic [2:0]      write_tile;
  logic [3:0][8:0] write_words;
  logic [2:0]      write_groups;
  logic [17:0]     write_entries;

  assign write_victim  = place_steal;
  assign context_write = commit_plan || place_steal || (scan_state == SCAN_COMMIT);
  assign write_tile    = write_victim ? op_planned : best_tile;
  assign write_words   = write_victim ? planned_minus_words : best_sum_words;
  assign write_groups  = write_victim ? planned_groups : best_groups;
  assign write_entries = write_victim ? planned_minus_entries : best_sum_entries;

  // A tile's counts read as zero until its first write in the job, so the
  // context registers need no reset
  for (genvar t = 0; t < TILES; t++) begin : gen_context
    logic write_here;
    logic context_clk;

    assign write_here = context_write && (write_tile == 3'(t));

    always_ff @(posedge clk) begin
      if (!rst_n || job_begin || job_drop) begin
        tile_in_job[t]   <= 1'b0;
        context_valid[t] <= 1'b0;
      end else begin
        if (place_done && (place_tile == 3'(t))) begin
          tile_in_job[t] <= 1'b1;
        end
        if (write_here) begin
          context_valid[t] <= 1'b1;
        end
      end
    end

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (write_here || !rst_n || bist_active),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    logic [3:0][8:0] tile_words;
    logic [2:0]      tile_groups;
    logic [17:0]     tile_entries;

    always_ff @(posedge context_clk) begin
      tile_words   <= write_words;
      tile_groups  <= write_groups;
      tile_entries <= write_entries;
    end

    assign reserved_words[t]  = tile_words;
    assign reserved_groups[t] = tile_groups;
    assign job_entries[t]     = tile_entries;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_begin || job_drop) begin
      table_count <= 6'd0;
    end else if (table_shift && !aligned) begin
      table_count <= table_count + 6'd1;
    end
  end

  assign busy = (scan_state != SCAN_IDLE) || (align && !aligned);

  `ifndef SYNTHESIS
  // ==========================================================================
  // Work figure check
  // ==========================================================================

  // Reference of the figures that a scan reads. In stream cycle n after a
  // core reset (n counted modulo 136) tile n / 17 is visited when n is a
  // multiple of 17: its entries times its vectors left become its figure at
  // cycle n + 16. MBIST leaves every figure undefined until its next visit.
  // Checks start after 8 cycles of core reset, as in the result bus.
  logic [3:0]       check_reset_cycles = 4'd0;
  logic             check_reset_seen   = 1'b0;
  logic [7:0]       visit;
  logic [2:0]       visit_tile;
  logic [33:0]      visit_product;
  logic [7:0][33:0] figure;
  logic [7:0]       figure_written;
  logic [7:0]       figure_known;
  logic [33:0]      expected_work;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      check_reset_cycles <= 4'd0;
    end else if (check_reset_cycles != 4'd8) begin
      check_reset_cycles <= check_reset_cycles + 4'd1;
    end
    if (check_reset_cycles == 4'd8) begin
      check_reset_seen <= 1'b1;
    end
  end

  assign visit_tile = 3'(visit / 8'd17);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit          <= 8'd0;
      figure_written <= 8'd0;
      figure_known   <= 8'd0;
    end else begin
      visit <= (visit == 8'd135) ? 8'd0 : visit + 8'd1;
      if (visit % 8'd17 == 8'd0) begin
        visit_product <= 34'(run_entries[visit_tile]) * 34'(vectors_left[visit_tile]);
      end
      if (visit % 8'd17 == 8'd16) begin
        figure[visit_tile]         <= visit_product;
        figure_written[visit_tile] <= 1'b1;
        figure_known[visit_tile]   <= 1'b1;
      end
      if (bist_active) begin
        figure_known <= 8'd0;
      end
    end
  end

  // Drained tiles and tiles already in the job count no work
  always_comb begin
    expected_work = '0;
    if (figure_written[issue[2:0]] && !drained[issue[2:0]] && !tile_in_job[issue[2:0]]) begin
      expected_work = figure[issue[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (check_reset_seen && rst_n && !scan_en && (scan_state == SCAN_RUN) && !issue[3] &&
        (figure_known[issue[2:0]] || !figure_written[issue[2:0]])) begin
      assert (select_work == expected_work)
        else $error("scan reads work %0d for tile %0d, its figure is %0d", select_work, issue[2:0],
                    expected_work);
    end
  end
  `endif

endmodule
