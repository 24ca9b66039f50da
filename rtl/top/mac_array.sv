// ============================================================================
// mac_array.sv  Sparse-weight MAC array top with eight tiles
// ============================================================================

module mac_array
  import mac_pkg::*;
(
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // Stream in
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Stream out
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // Registers
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,
  output logic         clk_reg_out,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // The output FIFO holds every beat granted and not yet sent. A beat
  // reaches the east end 3 cycles after its grant from the nearest pair and
  // 9 from the farthest, so 9 beats are in flight at one beat a cycle, and
  // the next packet needs 4 more entries.
  localparam int RESULT_WIDTH = 146;
  localparam int RESULT_DEPTH = 13;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic clk_reg;
  logic stream_clk;
  logic core_early_rst_n;
  logic core_rst_n;
  logic core_reset_end;
  logic reg_early_rst_n;
  logic reg_logic_rst_n;
  logic stream_enable;
  logic stream_work;
  logic bist_run;

  clock_reset u_clock_reset (
    .clk              (clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_clk         (core_clk),
    .clk_reg          (clk_reg),
    .core_early_rst_n (core_early_rst_n),
    .core_rst_n       (core_rst_n),
    .core_reset_end   (core_reset_end),
    .reg_early_rst_n  (reg_early_rst_n),
    .reg_logic_rst_n  (reg_logic_rst_n)
  );

  assign clk_reg_out = clk_reg;

  // Stream logic clock, stopped when the array is idle
  //
  // The gate's enable comes from registers on the core clock. Their input
  // is the stream work of this cycle, the busy flags of the core-clock logic
  // one cycle ahead (a beat accepted at the stream port, tile status and the
  // result beats one stage before the east end), BIST and both resets, so
  // the registers hold in every cycle at least the work of that cycle, and
  // the gate stays open for one edge after the work ends. Stream logic with
  // no work holds its state on that edge. The enable was formed without
  // the register before: its OR of busy flags from both ends of the spine
  // reached the gate, which is clocked some 550 ps ahead of the registers
  // behind it, 404 ps late at SS after routing (run A7).
  //
  // The resets enter through the centre register, because the synchronizers
  // sit at the west pins and the gate's loads span the spine. The core reset
  // enters from both taps. The early tap, one edge ahead of the logic's
  // reset, opens the gate for the first reset edge, and the late tap keeps
  // it open for one edge after the reset ends.
  //
  // The register is split by the place of its sources, and the parts have
  // the value of one register of the whole OR. A beat accepted at the
  // stream port enters a register beside the valid input, the busy flags of
  // the west end one at the west end, those of the east end one at the east
  // end, and the spine's flags, BIST and the resets one at the centre. With
  // one register the valid input crossed 390 um before five levels of logic
  // and missed its port budget by 166.8 ps at SS (run A12), and that
  // register placed at the pin missed from the parser's state instead
  // (trial A13). With the valid input split off, the result arbiter's
  // state crossed 370 um into six levels of logic and missed by 92.6 ps at
  // SS at placement.
  logic beat_accept;
  logic bus_wake;
  logic stream_enable_q;
  logic stream_enable_beat_q;
  logic stream_enable_west_q;
  logic stream_enable_east_q;

  assign stream_enable = stream_enable_q || stream_enable_beat_q || stream_enable_west_q ||
                         stream_enable_east_q || bist_run;

  clock_gate u_stream_gate (
    .clk         (core_clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  // ==========================================================================
  // Stream in
  // ==========================================================================

  logic         beat_valid;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         take;
  logic         take_next;

  stream_in_port u_stream_in (
    .clk           (core_clk),
    .early_rst_n   (core_early_rst_n),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bist_active   (bist_run),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .take          (take),
    .take_next     (take_next),
    .accept        (beat_accept),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_data     (beat_data)
  );

  // ==========================================================================
  // Parser and scheduler
  // ==========================================================================

  logic                plan_valid;
  logic [3:0][9:0]     plan_words;
  logic                plan_zero;
  logic                plan_done;
  logic                plan_fit;
  logic                align;
  logic                aligned;
  logic                place_valid;
  logic                place_done;
  logic [2:0]          place_tile;
  logic                place_first;
  logic                place_steal;
  logic [15:0]         head_entries;
  logic [8:0]          head_beats;
  logic [3:0][8:0]     place_words;
  logic [7:0]          job_tiles;
  logic                credit_ok;
  logic [1:0]          slot_busy;
  logic                job_begin;
  logic                job_drop;
  logic                job_loaded;
  logic                job_sent;
  logic                job_tag;
  logic [15:0]         job_vectors;
  logic                header_seen;
  logic                first_vector;
  logic                vector_start;
  logic [7:0]          bus_valid;
  logic [1:0]          bus_type;
  logic [255:0]        bus_data;
  logic [8:0]          parser_error;
  logic                row_fault;
  logic                loading;
  logic                parser_active;
  logic                scheduler_busy;

  stream_parser u_parser (
    .clk          (stream_clk),
    .rst_n        (core_rst_n),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .take         (take),
    .take_next    (take_next),
    .plan_valid   (plan_valid),
    .plan_words   (plan_words),
    .plan_zero    (plan_zero),
    .plan_done    (plan_done),
    .plan_fit     (plan_fit),
    .align        (align),
    .aligned      (aligned),
    .place_valid  (place_valid),
    .place_done   (place_done),
    .place_tile   (place_tile),
    .place_first  (place_first),
    .head_beats   (head_beats),
    .place_words  (place_words),
    .job_tiles    (job_tiles),
    .credit_ok    (credit_ok),
    .slot_busy    (slot_busy),
    .job_begin    (job_begin),
    .job_drop     (job_drop),
    .job_loaded   (job_loaded),
    .job_sent     (job_sent),
    .job_tag      (job_tag),
    .job_vectors  (job_vectors),
    .header_seen  (header_seen),
    .first_vector (first_vector),
    .vector_start (vector_start),
    .bus_valid    (bus_valid),
    .bus_type     (bus_type),
    .bus_data     (bus_data),
    .error        (parser_error),
    .row_fault    (row_fault),
    .loading      (loading),
    .active       (parser_active)
  );

  logic [7:0]       drained;
  logic [7:0]       run_tag;
  logic [7:0][17:0] run_entries;
  logic [7:0][15:0] vectors_left;
  logic [7:0]       segment_end;
  logic [7:0]       segment_done;
  logic             tracker_busy;

  row_scheduler u_scheduler (
    .clk          (stream_clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_active  (bist_run),
    .job_begin    (job_begin),
    .job_drop     (job_drop),
    .job_tiles    (job_tiles),
    .plan_valid   (plan_valid),
    .plan_words   (plan_words),
    .plan_zero    (plan_zero),
    .plan_entries (beat_data[143:128]),
    .plan_done    (plan_done),
    .plan_fit     (plan_fit),
    .align        (align),
    .aligned      (aligned),
    .place_valid  (place_valid),
    .place_done   (place_done),
    .place_tile   (place_tile),
    .place_first  (place_first),
    .place_steal  (place_steal),
    .head_entries (head_entries),
    .head_beats   (head_beats),
    .place_words  (place_words),
    .drained      (drained),
    .run_entries  (run_entries),
    .vectors_left (vectors_left),
    .busy         (scheduler_busy)
  );

  // ==========================================================================
  // Tile state and job tracking
  // ==========================================================================

  logic [7:0] act_credit;
  logic       packet_sent;
  logic       packet_tag;
  logic       done_event;
  logic [31:0] jobs_done;
  logic [31:0] layer_cycles;
  logic [31:0] load_cycles;
  logic [31:0] steals;

  tile_tracker u_tile_tracker (
    .clk          (stream_clk),
    .rst_n        (core_rst_n),
    .load_event   (place_done),
    .load_tile    (place_tile),
    .load_first   (place_first),
    .load_entries (head_entries),
    .load_vectors (job_vectors),
    .load_tag     (job_tag),
    .drop_event   (job_drop),
    .drop_mask    (job_tiles),
    .segment_end  (segment_end),
    .act_credit   (act_credit),
    .vector_start (vector_start),
    .vector_mask  (job_tiles),
    .credit_ok    (credit_ok),
    .drained      (drained),
    .run_tag      (run_tag),
    .run_entries  (run_entries),
    .vectors_left (vectors_left),
    .segment_done (segment_done),
    .busy         (tracker_busy)
  );

  job_tracker u_job_tracker (
    .clk          (stream_clk),
    .rst_n        (core_rst_n),
    .reg_rst_n    (reg_logic_rst_n),
    .job_begin    (job_begin),
    .job_tag      (job_tag),
    .job_drop     (job_drop),
    .job_loaded   (job_loaded),
    .job_sent     (job_sent),
    .header_seen  (header_seen),
    .first_vector (first_vector),
    .steal        (place_steal),
    .segment_done (segment_done),
    .run_tag      (run_tag),
    .drained      (drained),
    .out_packet   (packet_sent),
    .out_tag      (packet_tag),
    .slot_busy    (slot_busy),
    .done_event   (done_event),
    .jobs_done    (jobs_done),
    .layer_cycles (layer_cycles),
    .load_cycles  (load_cycles),
    .steals       (steals)
  );

  // ==========================================================================
  // Load bus
  // ==========================================================================

  logic [7:0]        tile_load_valid;
  logic [7:0][1:0]   tile_load_type;
  logic [7:0][255:0] tile_load_data;
  logic [7:0]        tile_rst_n;
  logic              bus_busy;

  load_bus u_load_bus (
    .clk         (stream_clk),
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_active (bist_run),
    .in_valid    (bus_valid),
    .in_type    (bus_type),
    .in_data    (bus_data),
    .load_valid (tile_load_valid),
    .load_type  (tile_load_type),
    .load_data  (tile_load_data),
    .tile_rst_n (tile_rst_n),
    .busy       (bus_busy)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [7:0]        tile_act_credit;
  logic [7:0]        tile_result_valid;
  logic [7:0][127:0] tile_result_data;
  logic [7:0][15:0]  tile_result_user;
  logic [7:0]        tile_result_last;
  logic [7:0]        tile_result_request;
  logic [7:0]        tile_result_credit;
  logic [7:0]        tile_busy;
  logic [7:0]        tile_mbist_done;
  logic [7:0][5:0]   tile_mbist_fail;
  logic [7:0][144:0] tile_beat;

  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    mac_tile u_tile (
      .clk            (core_clk),
      .rst_n          (tile_rst_n[t]),
      .load_valid     (tile_load_valid[t]),
      .load_type      (tile_load_type[t]),
      .load_data      (tile_load_data[t]),
      .act_credit     (tile_act_credit[t]),
      .result_valid   (tile_result_valid[t]),
      .result_data    (tile_result_data[t]),
      .result_user    (tile_result_user[t]),
      .result_last    (tile_result_last[t]),
      .result_request (tile_result_request[t]),
      .result_credit  (tile_result_credit[t]),
      .busy           (tile_busy[t]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[2*t +: 2]),
      .scan_out       (scan_out[2*t +: 2]),
      .mbist_en       (bist_run),
      .mbist_done     (tile_mbist_done[t]),
      .mbist_fail     (tile_mbist_fail[t])
    );

    assign tile_beat[t] = {tile_result_last[t], tile_result_user[t], tile_result_data[t]};
  end

  // ==========================================================================
  // Result bus and output FIFO
  // ==========================================================================

  // The spine stages run on the core clock, so that no tile output is ever
  // missed while the stream clock is stopped. The arbiter and the FIFO at
  // the east end run on the stream clock.
  logic [3:0]              pair_active;
  logic [7:0]              result_request;
  logic [7:0]              result_credit;
  logic                    arrive_valid;
  logic [2:0]              arrive_tile;
  logic [RESULT_WIDTH-1:0] arrive_data;
  logic                    out_valid;
  logic [RESULT_WIDTH-1:0] out_data;
  logic                    out_ready;
  logic                    out_pop;
  logic                    arbiter_busy;

  result_bus u_result_bus (
    .clk             (core_clk),
    .pair_rst_n      (tile_rst_n[3:0]),
    .scan_en         (scan_en),
    .bist_active     (bist_run),
    .tile_busy       (tile_busy),
    .tile_act_credit (tile_act_credit),
    .tile_request    (tile_result_request),
    .tile_valid      (tile_result_valid),
    .tile_beat       (tile_beat),
    .tile_tag        (run_tag),
    .tile_credit     (tile_result_credit),
    .pair_active     (pair_active),
    .wake            (bus_wake),
    .act_credit      (act_credit),
    .segment_end     (segment_end),
    .request         (result_request),
    .arrive_valid    (arrive_valid),
    .arrive_tile     (arrive_tile),
    .arrive_data     (arrive_data),
    .credit          (result_credit)
  );

  result_arbiter #(
    .DEPTH (RESULT_DEPTH)
  ) u_result_arbiter (
    .clk          (stream_clk),
    .rst_n        (core_rst_n),
    .request      (result_request),
    .arrive_valid (arrive_valid),
    .arrive_last  (arrive_data[144]),
    .arrive_tile  (arrive_tile),
    .pop          (out_pop),
    .credit       (result_credit),
    .busy         (arbiter_busy)
  );

  result_fifo #(
    .DEPTH (RESULT_DEPTH),
    .WIDTH (RESULT_WIDTH)
  ) u_result_fifo (
    .clk         (stream_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_active (bist_run),
    .in_valid    (arrive_valid),
    .in_data     (arrive_data),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .pop         (out_pop)
  );

  // ==========================================================================
  // Stream out
  // ==========================================================================

  stream_out_port u_stream_out (
    .clk           (stream_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bist_active   (bist_run),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_ready      (out_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .packet_sent   (packet_sent),
    .packet_tag    (packet_tag)
  );

  // ==========================================================================
  // Stream clock enable
  // ==========================================================================

  // Tile status enters from the pair registers only
  logic result_busy;

  assign result_busy = arbiter_busy || arrive_valid || m_axis_tvalid || packet_sent;

  assign stream_work = beat_valid || parser_active || scheduler_busy || tracker_busy || bus_busy ||
                       (slot_busy != 2'd0) || done_event || result_busy || (pair_active != 4'd0);

  // Enable registers by place
  always_ff @(posedge core_clk) begin
    stream_enable_beat_q <= beat_accept;
  end

  always_ff @(posedge core_clk) begin
    stream_enable_west_q <= beat_valid || parser_active || scheduler_busy || tracker_busy ||
                            (slot_busy != 2'd0) || done_event;
  end

  always_ff @(posedge core_clk) begin
    stream_enable_east_q <= result_busy;
  end

  always_ff @(posedge core_clk) begin
    stream_enable_q <= bus_busy || (pair_active != 4'd0) || bus_wake || bist_run ||
                       !core_early_rst_n || !core_rst_n || !reg_logic_rst_n;
  end

  `ifndef SYNTHESIS
  // Every edge on which the stream logic has work or its reset passes the
  // gate. Checks start after 8 cycles of core reset, as in the result bus.
  logic [3:0] gate_reset_cycles = 4'd0;
  logic       gate_reset_seen   = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      gate_reset_cycles <= 4'd0;
    end else if (gate_reset_cycles != 4'd8) begin
      gate_reset_cycles <= gate_reset_cycles + 4'd1;
    end
    if (gate_reset_cycles == 4'd8) begin
      gate_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (gate_reset_seen && !scan_en) begin
      assert (!stream_work || stream_enable)
        else $error("stream work with the stream gate closed");
      assert (core_rst_n || stream_enable)
        else $error("core reset edge with the stream gate closed");
    end
  end
  `endif

  // ==========================================================================
  // Test control
  // ==========================================================================

  logic [47:0] bist_fail_map;
  logic        bist_running;
  logic        bist_done_event;

  test_control u_test_control (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .mbist_en        (mbist_en),
    .bist_run        (bist_run),
    .tile_done       (tile_mbist_done),
    .tile_fail       (tile_mbist_fail),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .bist_fail_map   (bist_fail_map),
    .bist_running    (bist_running),
    .bist_done_event (bist_done_event)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [11:0] core_events;
  logic [11:0] held_events;
  logic [31:0] status;

  assign core_events = {bist_done_event, core_reset_end, parser_error, done_event};

  event_hold #(
    .WIDTH (12)
  ) u_event_hold (
    .clk       (core_clk),
    .rst_n     (reg_logic_rst_n),
    .event_in  (core_events),
    .event_out (held_events)
  );

  assign status = {12'd0, row_fault, mbist_fail, mbist_done, bist_running, drained, 6'd0, loading,
                   (slot_busy != 2'd0) || loading};

  reg_block u_reg_block (
    .clk             (clk_reg),
    .early_rst_n     (reg_early_rst_n),
    .rst_n           (reg_logic_rst_n),
    .s_axil_awaddr   (s_axil_awaddr[11:2]),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr[11:2]),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .status          (status),
    .jobs_done       (jobs_done),
    .layer_cycles    (layer_cycles),
    .load_cycles     (load_cycles),
    .steals          (steals),
    .bist_fail_map   (bist_fail_map),
    .event_done      (held_events[0]),
    .event_error     (held_events[9:1]),
    .event_abort     (held_events[10]),
    .event_bist_done (held_events[11])
  );

  // Protection and byte-offset bits carry no meaning here
  logic unused_address;

  assign unused_address = ^{s_axil_awprot, s_axil_arprot, s_axil_awaddr[1:0], s_axil_araddr[1:0]};

endmodule
