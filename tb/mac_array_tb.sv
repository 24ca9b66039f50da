// ============================================================================
// mac_array_tb.sv  Self-checking top-level testbench of mac_array
// ============================================================================

`timescale 1ns / 1ps

module mac_array_tb;

  // ==========================================================================
  // Register map and packet fields
  // ==========================================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONFIG       = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_ERROR        = 12'h014;
  localparam logic [11:0] REG_JOBS_DONE    = 12'h018;
  localparam logic [11:0] REG_LAYER_CYCLES = 12'h01C;
  localparam logic [11:0] REG_LOAD_CYCLES  = 12'h020;
  localparam logic [11:0] REG_STEALS       = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h02C;
  localparam logic [11:0] REG_SCRATCH      = 12'h030;

  localparam logic [31:0] ID_VALUE     = 32'h4D4D4143;
  localparam logic [31:0] CONFIG_VALUE = 32'h01201008;

  localparam logic [31:0] IRQ_DONE      = 32'h1;
  localparam logic [31:0] IRQ_ERROR     = 32'h2;
  localparam logic [31:0] IRQ_ABORT     = 32'h4;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h8;

  localparam logic [31:0] ERROR_HEADER        = 32'h01;
  localparam logic [31:0] ERROR_FIT           = 32'h02;
  localparam logic [31:0] ERROR_TABLE_LENGTH  = 32'h04;
  localparam logic [31:0] ERROR_GROUP_HEADER  = 32'h08;
  localparam logic [31:0] ERROR_GROUP_LENGTH  = 32'h10;
  localparam logic [31:0] ERROR_VECTOR_HEADER = 32'h20;
  localparam logic [31:0] ERROR_VECTOR_LENGTH = 32'h40;
  localparam logic [31:0] ERROR_TYPE          = 32'h80;
  localparam logic [31:0] ERROR_ROW_ENDS      = 32'h100;

  localparam logic [31:0] STATUS_ROW_FAULT = 32'h00080000;

  localparam int LANES      = 16;
  localparam int MAX_GROUPS = 32;

  localparam int TAG_LOAD_START  = 1;
  localparam int TAG_LOAD_END    = 2;
  localparam int TAG_LAYER_START = 4;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tuser;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  wire          irq;
  wire          clk_reg_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         mbist_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          mbist_done;
  wire          mbist_fail;

  mac_array dut (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .clk_reg_out    (clk_reg_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ==========================================================================
  // Clock, cycle count, random numbers, verdict
  // ==========================================================================

  real    period_ns = 1.0;
  longint cycle = 0;
  longint reg_cycle = 0;
  longint watchdog_cycles = 100000;
  int     error_count = 0;
  string  test_name = "smoke";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
      $finish;
    end
  end

  always @(posedge clk_reg_out) begin
    reg_cycle <= reg_cycle + 1;
  end

  // Register clock edges by core edge
  // clk_reg_out is high for half a core cycle and falls in the time step of
  // clk's falling edge, so its level there is a race. Each core rising edge
  // instead notes, a quarter period later, whether clk_reg_out rose since the
  // last note, which for the register clock means in the same time step.
  bit reg_clock_rose = 1'b0;
  bit reg_clock_with_edge = 1'b0;

  always @(posedge clk_reg_out) begin
    reg_clock_rose = 1'b1;
  end

  always @(posedge clk) begin
    #(period_ns / 4.0);
    reg_clock_with_edge = reg_clock_rose;
    reg_clock_rose = 1'b0;
  end

  // Job contents and flow control draw from separate generators, so a
  // change of timing in the design never changes the data of a later job.
  logic [63:0] data_state = 64'h9E3779B97F4A7C15;
  logic [63:0] flow_state = 64'hD1B54A32D192ED03;

  function automatic logic [31:0] data_random();
    data_state = data_state ^ (data_state << 13);
    data_state = data_state ^ (data_state >> 7);
    data_state = data_state ^ (data_state << 17);
    return data_state[63:32];
  endfunction

  function automatic logic [31:0] flow_random();
    flow_state = flow_state ^ (flow_state << 13);
    flow_state = flow_state ^ (flow_state >> 7);
    flow_state = flow_state ^ (flow_state << 17);
    return flow_state[63:32];
  endfunction

  function automatic int data_below(int limit);
    return int'(data_random() % limit);
  endfunction

  function automatic int flow_below(int limit);
    return int'(flow_random() % limit);
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $realtime);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_negedge();
    @(negedge clk);
  endtask

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Times of the last edges of each reset pin. A port must be idle from a
  // few edges after assertion (the synchronizer) until the logic behind it
  // has left reset.
  real core_reset_fall = 0.0;
  real core_reset_rise = -1.0;
  real reg_reset_fall = 0.0;
  real reg_reset_rise = -1.0;

  always @(negedge rst_n) core_reset_fall = $realtime;
  always @(posedge rst_n) core_reset_rise = $realtime;
  always @(negedge reg_rst_n) reg_reset_fall = $realtime;
  always @(posedge reg_rst_n) reg_reset_rise = $realtime;

  function automatic bit in_reset_window(input real fall, input real rise, input real start, input real stop);
    real now;
    now = $realtime;
    if (now < fall + start * period_ns - 0.01) begin
      return 1'b0;
    end
    if (rise > fall && now > rise + stop * period_ns + 0.01) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit core_quiet_window();
    return in_reset_window(core_reset_fall, core_reset_rise, 3.5, 2.5);
  endfunction

  function automatic bit result_quiet_window();
    return in_reset_window(core_reset_fall, core_reset_rise, 4.5, 2.5);
  endfunction

  function automatic bit register_quiet_window();
    return in_reset_window(reg_reset_fall, reg_reset_rise, 4.5, 2.5);
  endfunction

  // The windows count clk cycles, so they hold only while clk is the core
  // clock.
  always @(posedge clk) begin
    if (!test_mode && core_quiet_window() && s_axis_tready) begin
      fail("s_axis_tready high while the core is in reset");
    end
    if (!test_mode && result_quiet_window() && m_axis_tvalid) begin
      fail("m_axis_tvalid high while the core is in reset");
    end
  end

  always @(posedge clk_reg_out) begin
    if (register_quiet_window()) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail("AXI4-Lite ready or response high while the register domain is in reset");
      end
    end
  end

  // Register outputs in a register reset, checked on the core clock. Edge n
  // is the n-th core edge after reg_rst_n changes, and the check at edge n
  // sees what edge n - 1 left. The outputs must be low from edge 3 after the
  // fall, with no clk_reg edge needed, until the register logic leaves
  // reset. In simulation clk_reg and the logic reset change on the same core
  // edge, so the logic can leave reset one clk_reg edge earlier than in
  // silicon: at edge 4 after the rise, or at edge 12 when both pins rise
  // together. The check ends there.
  bit register_reset_check = 1'b0;
  bit register_reset_armed = 1'b0;
  int register_fall_edges = 0;
  int register_rise_edges = 0;
  bit register_with_core = 1'b0;
  bit register_rise_together = 1'b0;
  bit register_fall_reported = 1'b0;
  bit register_rise_reported = 1'b0;

  always @(negedge reg_rst_n) begin
    register_reset_armed = register_reset_check;
    register_fall_edges = 0;
    register_with_core = 1'b0;
    register_rise_together = 1'b0;
    register_fall_reported = 1'b0;
    register_rise_reported = 1'b0;
  end

  always @(posedge reg_rst_n) begin
    register_rise_edges = 0;
  end

  function automatic string register_outputs_high();
    string      names;
    logic [5:0] level;
    string      name[6] = '{"awready", "wready", "bvalid", "arready", "rvalid", "irq"};
    level = {irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready};
    names = "";
    for (int i = 0; i < 6; i++) begin
      if (level[i]) begin
        names = {names, " ", name[i]};
      end
    end
    return names;
  endfunction

  always @(posedge clk) begin
    string high;
    string pins;
    high = register_outputs_high();
    if (register_reset_armed && !reg_rst_n) begin
      register_fall_edges++;
      if (!rst_n) begin
        register_with_core = 1'b1;
      end
      if (register_fall_edges >= 3 && high != "" && !register_fall_reported) begin
        register_fall_reported = 1'b1;
        fail($sformatf("register reset:%s high at core edge %0d after reg_rst_n fell", high, register_fall_edges));
      end
    end else if (register_reset_armed) begin
      register_rise_edges++;
      if (register_rise_edges == 1) begin
        register_rise_together = register_with_core && core_reset_rise == reg_reset_rise;
      end
      if (register_fall_edges >= 3 && register_rise_edges <= (register_rise_together ? 12 : 4) && high != "" &&
          !register_rise_reported) begin
        register_rise_reported = 1'b1;
        pins = "reg_rst_n";
        if (register_rise_together) begin
          pins = "reg_rst_n and rst_n";
        end
        fail($sformatf("register reset:%s high at core edge %0d after %s rose", high, register_rise_edges, pins));
      end
      if (register_rise_edges >= 12) begin
        register_reset_armed = 1'b0;
      end
    end
  end

  // clk_reg stops only while both domains are in reset
  always @(negedge clk) begin
    if (in_reset_window(core_reset_fall, core_reset_rise, 4.5, 2.5) &&
        in_reset_window(reg_reset_fall, reg_reset_rise, 4.5, 2.5)) begin
      if (reg_clock_with_edge) begin
        fail("clk_reg_out running while both domains are in reset");
      end
    end
  end

  // ==========================================================================
  // Stream source
  // ==========================================================================

  logic [255:0] source_data[$];
  bit           source_last[$];
  int           source_tag[$];
  int           source_gap_percent = 0;
  bit           source_pause = 1'b0;
  bit           source_inside_packet = 1'b0;
  longint       source_beats = 0;
  longint       tag_cycle[3] = '{-1, -1, -1};
  bit           accepted_in;

  always @(posedge clk) begin
    accepted_in = s_axis_tvalid && s_axis_tready;
    if (accepted_in) begin
      if (source_data.size() == 0) begin
        fail("source accepted a beat it never offered");
      end else begin
        for (int b = 0; b < 3; b++) begin
          if (source_tag[0][b]) begin
            tag_cycle[b] = cycle;
          end
        end
        void'(source_data.pop_front());
        void'(source_last.pop_front());
        void'(source_tag.pop_front());
      end
      source_inside_packet = !s_axis_tlast;
      source_beats++;
    end
    if (accepted_in || !s_axis_tvalid) begin
      if (source_data.size() > 0 && !source_pause && flow_below(100) >= source_gap_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= source_data[0];
        s_axis_tlast  <= source_last[0];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= '0;
        s_axis_tlast  <= 1'b0;
      end
    end
  end

  task automatic source_push(input logic [255:0] data, input bit last, input int tag);
    source_data.push_back(data);
    source_last.push_back(last);
    source_tag.push_back(tag);
  endtask

  // Keep the beats up to and including the k-th tlast still queued
  task automatic source_keep_packets(input int packets);
    int seen;
    int keep;
    seen = 0;
    keep = source_data.size();
    for (int i = 0; i < source_data.size(); i++) begin
      if (source_last[i]) begin
        seen++;
        if (seen == packets) begin
          keep = i + 1;
          break;
        end
      end
    end
    while (source_data.size() > keep) begin
      void'(source_data.pop_back());
      void'(source_last.pop_back());
      void'(source_tag.pop_back());
    end
  endtask

  // Drop every queued beat but the one on the pins
  task automatic source_keep_offered();
    while (source_data.size() > (s_axis_tvalid ? 1 : 0)) begin
      void'(source_data.pop_back());
      void'(source_last.pop_back());
      void'(source_tag.pop_back());
    end
  endtask

  task automatic wait_source_empty(input int limit);
    longint start;
    start = cycle;
    while (source_data.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("source still holds %0d beats", source_data.size()));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Stream sink and result monitor
  // ==========================================================================

  int           sink_ready_percent = 100;
  bit           sink_pause = 1'b1;
  bit           result_hold = 1'b0;
  logic [127:0] result_hold_data;
  logic [15:0]  result_hold_user;
  logic         result_hold_last;
  longint       result_beats = 0;
  longint       last_result_cycle = -1;

  always @(posedge clk) begin
    m_axis_tready <= !sink_pause && (sink_ready_percent >= 100 || flow_below(100) < sink_ready_percent);
  end

  always @(posedge clk) begin
    if (result_hold && rst_n && core_reset_rise > 0.0 && $realtime > core_reset_rise + 8.0 * period_ns) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid dropped before its beat was accepted");
      end else if (m_axis_tdata != result_hold_data || m_axis_tuser != result_hold_user ||
                   m_axis_tlast != result_hold_last) begin
        fail("m_axis beat changed while it waited for tready");
      end
    end
    result_hold      = m_axis_tvalid && !m_axis_tready;
    result_hold_data = m_axis_tdata;
    result_hold_user = m_axis_tuser;
    result_hold_last = m_axis_tlast;
    if (m_axis_tvalid && m_axis_tready) begin
      result_beats++;
      last_result_cycle = cycle;
      receive_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Expected beats of every job, vector-major: beat ((v * G + g) * 4 + q).
  // Packets of a group arrive in vector order; the tuser of a packet may
  // fit an open group of two jobs at once, and the oldest job whose packet
  // equals the one received takes it.
  logic [127:0] expect_beat[$];
  int           job_first[$];
  int           job_groups[$];
  int           job_vectors[$];
  int           job_left[$];
  int           job_state[$];
  longint       job_done_cycle[$];
  int           job_next_vector[$];
  int           open_job = 0;
  logic [127:0] packet_beat[4];
  logic [15:0]  packet_user;
  int           packet_count = 0;

  localparam int JOB_OPEN    = 0;
  localparam int JOB_DONE    = 1;
  localparam int JOB_ABORTED = 2;

  function automatic int scoreboard_add_job(input int groups, input int vectors);
    int job;
    job = job_first.size();
    job_first.push_back(expect_beat.size());
    job_groups.push_back(groups);
    job_vectors.push_back(vectors);
    job_left.push_back(groups * vectors);
    job_state.push_back(JOB_OPEN);
    job_done_cycle.push_back(-1);
    for (int g = 0; g < MAX_GROUPS; g++) begin
      job_next_vector.push_back(0);
    end
    return job;
  endfunction

  task automatic receive_beat(input logic [127:0] data, input logic [15:0] user, input logic last);
    if (packet_count == 0) begin
      packet_user = user;
      if (user[1:0] != 2'd0) begin
        fail($sformatf("packet starts with beat q=%0d (tuser %h)", user[1:0], user));
      end
    end else if (user[15:2] != packet_user[15:2]) begin
      fail($sformatf("packet interleaved: tuser %h inside packet %h", user, packet_user));
    end else if (user[1:0] != packet_count[1:0]) begin
      fail($sformatf("beat q=%0d where q=%0d was due (tuser %h)", user[1:0], packet_count, user));
    end
    if (last != (packet_count == 3)) begin
      fail($sformatf("tlast=%0d on beat %0d of packet %h", last, packet_count, user));
    end
    packet_beat[packet_count] = data;
    packet_count++;
    if (packet_count == 4) begin
      match_packet();
      packet_count = 0;
    end
  endtask

  task automatic match_packet();
    int g;
    int found;
    int candidate;
    int vector;
    int first;
    bit same;
    g = int'(packet_user[7:2]);
    found = -1;
    candidate = -1;
    for (int j = open_job; j < job_first.size(); j++) begin
      if (job_state[j] != JOB_OPEN || g >= job_groups[j]) begin
        continue;
      end
      vector = job_next_vector[j * MAX_GROUPS + g];
      if (vector >= job_vectors[j] || vector[7:0] != packet_user[15:8]) begin
        continue;
      end
      if (candidate < 0) begin
        candidate = j;
      end
      first = job_first[j] + (vector * job_groups[j] + g) * 4;
      same = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (expect_beat[first + q] != packet_beat[q]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      if (candidate < 0) begin
        fail($sformatf("unexpected packet: tuser %h (vector %0d, group %0d)", packet_user,
                       packet_user[15:8], g));
      end else begin
        vector = job_next_vector[candidate * MAX_GROUPS + g];
        first = job_first[candidate] + (vector * job_groups[candidate] + g) * 4;
        for (int q = 0; q < 4; q++) begin
          if (expect_beat[first + q] != packet_beat[q]) begin
            fail($sformatf("job %0d vector %0d group %0d beat %0d: expected %h got %h", candidate, vector,
                           g, q, expect_beat[first + q], packet_beat[q]));
          end
        end
      end
      return;
    end
    job_next_vector[found * MAX_GROUPS + g]++;
    job_left[found]--;
    if (job_left[found] == 0) begin
      job_state[found] = JOB_DONE;
      job_done_cycle[found] = cycle;
    end
    while (open_job < job_first.size() && job_state[open_job] != JOB_OPEN) begin
      open_job++;
    end
  endtask

  // Drop what a core reset ended
  task automatic scoreboard_abort();
    for (int j = open_job; j < job_first.size(); j++) begin
      if (job_state[j] == JOB_OPEN) begin
        job_state[j] = JOB_ABORTED;
      end
    end
    open_job = job_first.size();
    packet_count = 0;
  endtask

  function automatic bit jobs_open();
    return open_job < job_first.size();
  endfunction

  task automatic wait_jobs(input int limit);
    longint start;
    start = cycle;
    while (jobs_open()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        for (int j = open_job; j < job_first.size(); j++) begin
          if (job_state[j] == JOB_OPEN) begin
            fail($sformatf("job %0d still misses %0d of %0d packets", j, job_left[j],
                           job_groups[j] * job_vectors[j]));
          end
        end
        return;
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master on clk_reg_out
  // ==========================================================================

  // One process for each channel serves queued requests in order. A
  // request whose response a register reset swallowed is closed as lost.
  logic [11:0] write_address[$];
  logic [31:0] write_value[$];
  logic [3:0]  write_strobe[$];
  int          writes_requested = 0;
  int          writes_done = 0;
  int          write_phase = 0;
  bit          write_address_done;
  bit          write_data_done;
  longint      write_accept_cycle = -1;
  longint      write_response_cycle = -1;

  logic [11:0] read_address[$];
  logic [31:0] read_result[int];
  bit          read_lost[int];
  int          reads_requested = 0;
  int          reads_done = 0;
  int          read_phase = 0;
  longint      read_accept_cycle = -1;

  always @(posedge clk_reg_out) begin
    case (write_phase)
      0: begin
        if (write_address.size() > 0) begin
          s_axil_awaddr  <= write_address[0];
          s_axil_awprot  <= 3'(flow_random());
          s_axil_awvalid <= 1'b1;
          s_axil_wdata   <= write_value[0];
          s_axil_wstrb   <= write_strobe[0];
          s_axil_wvalid  <= 1'b1;
          write_address_done = 1'b0;
          write_data_done = 1'b0;
          write_phase = 1;
        end
      end
      1: begin
        if (s_axil_awvalid && s_axil_awready) begin
          write_address_done = 1'b1;
          s_axil_awvalid <= 1'b0;
          write_accept_cycle = reg_cycle;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          write_data_done = 1'b1;
          s_axil_wvalid <= 1'b0;
        end
        if (write_address_done && write_data_done) begin
          write_phase = 2;
        end
      end
      default: begin
        if (s_axil_bvalid || register_quiet_window()) begin
          if (s_axil_bvalid && s_axil_bresp != 2'b00) begin
            fail($sformatf("write to %h answered %b", write_address[0], s_axil_bresp));
          end
          write_response_cycle = reg_cycle;
          void'(write_address.pop_front());
          void'(write_value.pop_front());
          void'(write_strobe.pop_front());
          writes_done++;
          write_phase = 0;
        end
      end
    endcase
  end

  always @(posedge clk_reg_out) begin
    case (read_phase)
      0: begin
        if (read_address.size() > 0) begin
          s_axil_araddr  <= read_address[0];
          s_axil_arprot  <= 3'(flow_random());
          s_axil_arvalid <= 1'b1;
          read_phase = 1;
        end
      end
      1: begin
        if (s_axil_arready) begin
          s_axil_arvalid <= 1'b0;
          read_accept_cycle = reg_cycle;
          read_phase = 2;
        end
      end
      default: begin
        if (s_axil_rvalid || register_quiet_window()) begin
          if (s_axil_rvalid && s_axil_rresp != 2'b00) begin
            fail($sformatf("read of %h answered %b", read_address[0], s_axil_rresp));
          end
          read_result[reads_done] = s_axil_rdata;
          read_lost[reads_done] = !s_axil_rvalid;
          void'(read_address.pop_front());
          reads_done++;
          read_phase = 0;
        end
      end
    endcase
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int ticket;
    write_address.push_back(address);
    write_value.push_back(data);
    write_strobe.push_back(strobe);
    writes_requested++;
    ticket = writes_requested;
    wait (writes_done >= ticket);
  endtask

  bit last_read_lost = 1'b0;
  bit row_fault_sent = 1'b0;

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int ticket;
    read_address.push_back(address);
    ticket = reads_requested;
    reads_requested++;
    wait (reads_done > ticket);
    data = read_result[ticket];
    last_read_lost = read_lost[ticket];

    // row fault flags only after a faulty group packet, until a core reset
    if (!last_read_lost && !row_fault_sent) begin
      if (address == REG_STATUS && (data & STATUS_ROW_FAULT) != 0) begin
        fail($sformatf("STATUS reads %h, row fault set with no faulty group packet sent", data));
      end
      if (address == REG_ERROR && (data & ERROR_ROW_ENDS) != 0) begin
        fail($sformatf("ERROR reads %h, ROW_ENDS set with no faulty group packet sent", data));
      end
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
    end
  endtask

  task automatic check_defaults(input string when);
    check_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, {"ID ", when});
    check_register(REG_CONFIG, CONFIG_VALUE, 32'hFFFFFFFF, {"CONFIG ", when});
    check_register(REG_IRQ_STATUS, 0, 32'hFFFFFFFF, {"IRQ_STATUS ", when});
    check_register(REG_IRQ_ENABLE, 0, 32'hFFFFFFFF, {"IRQ_ENABLE ", when});
    check_register(REG_ERROR, 0, 32'hFFFFFFFF, {"ERROR ", when});
    check_register(REG_SCRATCH, 0, 32'hFFFFFFFF, {"SCRATCH ", when});
  endtask

  // ERROR and IRQ_STATUS.ERROR after a bad input, then cleared
  task automatic check_errors(input logic [31:0] expected, input logic [31:0] dont_care, input string name);
    logic [31:0] value;
    reg_read(REG_ERROR, value);
    if ((value & ~dont_care) != (expected & ~dont_care)) begin
      fail($sformatf("%s: ERROR reads %h, expected %h", name, value, expected));
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[1] != (expected != 0)) begin
      fail($sformatf("%s: IRQ_STATUS reads %h", name, value));
    end
    reg_write(REG_ERROR, 32'hFFFFFFFF);
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    check_register(REG_ERROR, 0, 32'hFFFFFFFF, {name, ": ERROR after clear"});
    check_register(REG_IRQ_STATUS, 0, IRQ_ERROR, {name, ": IRQ_STATUS after clear"});
  endtask

  task automatic wait_irq(input bit level, input int limit, input string name);
    longint start;
    start = cycle;
    while (irq != level) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: irq stays %0d", name, !level));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Job builder
  // ==========================================================================

  // Dense rows in packed order (lane l of group g is row 16g + l), the
  // activations as the vectors deliver them, the packets as the host
  // packs them, and the expected sums.
  class LayerJob;
    int                groups;
    int                length;
    int                vectors;
    logic signed [7:0] weight[];
    logic signed [7:0] activation[];
    logic [63:0]       row_word[$];
    int                row_word_first[];
    int                row_word_count[];
    int                row_entry_count[];
    logic [255:0]      packet_data[$];
    bit                packet_last[$];
    logic [127:0]      expected[$];
    int                plan_entries[$];
    string             fault;
    logic [63:0]       state;

    function new(input int group_count, input int vector_length, input int vector_count, input logic [63:0] seed);
      groups = group_count;
      length = vector_length;
      vectors = vector_count;
      state = seed | 64'h1;
      fault = "";
      weight = new[groups * LANES * length];
      activation = new[vectors * length];
      foreach (weight[i]) begin
        weight[i] = 8'sd0;
      end
      foreach (activation[i]) begin
        activation[i] = 8'(random());
      end
    endfunction

    function logic [31:0] random();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(input int limit);
      return int'(random() % limit);
    endfunction

    function logic signed [7:0] random_weight();
      logic [7:0] value;
      do begin
        value = 8'(random());
      end while (value == 8'd0);
      return value;
    endfunction

    function void row_clear(input int row);
      for (int c = 0; c < length; c++) begin
        weight[row * length + c] = 8'sd0;
      end
    endfunction

    function void row_random(input int row, input int percent);
      row_clear(row);
      for (int c = 0; c < length; c++) begin
        if (below(100) < percent) begin
          weight[row * length + c] = random_weight();
        end
      end
    endfunction

    function void row_single(input int row, input int column);
      row_clear(row);
      weight[row * length + column] = random_weight();
    endfunction

    // One nonzero in every block of 8 columns from column first on
    function void row_stride(input int row, input int first, input bit scatter);
      row_clear(row);
      for (int c = first; c < length; c += 8) begin
        weight[row * length + (scatter ? (c & ~7) + below(8) : c)] = random_weight();
      end
    endfunction

    function void row_span(input int row, input int first, input int count);
      row_clear(row);
      for (int c = first; c < first + count && c < length; c++) begin
        weight[row * length + c] = random_weight();
      end
    endfunction

    function void rows_random(input int percent);
      for (int r = 0; r < groups * LANES; r++) begin
        row_random(r, percent);
      end
    endfunction

    // Entries of every row, four to a word: fillers carry gaps over 15, an
    // empty row is one zero entry, pads fill the last word
    function void encode();
      logic [15:0] entries[$];
      int          previous;
      int          gap;
      row_word.delete();
      row_word_first = new[groups * LANES];
      row_word_count = new[groups * LANES];
      row_entry_count = new[groups * LANES];
      for (int r = 0; r < groups * LANES; r++) begin
        entries.delete();
        previous = -1;
        for (int c = 0; c < length; c++) begin
          if (weight[r * length + c] != 0) begin
            gap = c - previous - 1;
            while (gap > 15) begin
              entries.push_back(16'h0F00);
              gap -= 16;
            end
            entries.push_back({4'b0000, 4'(gap), weight[r * length + c]});
            previous = c;
          end
        end
        if (entries.size() == 0) begin
          entries.push_back(16'h0000);
        end
        entries[entries.size() - 1][12] = 1'b1;
        row_entry_count[r] = entries.size();
        while (entries.size() % 4 != 0) begin
          entries.push_back(16'h2000);
        end
        row_word_first[r] = row_word.size();
        row_word_count[r] = entries.size() / 4;
        if (row_word_count[r] > 255) begin
          fault = $sformatf("row %0d needs %0d words", r, row_word_count[r]);
        end
        for (int w = 0; w < entries.size() / 4; w++) begin
          row_word.push_back({entries[4 * w + 3], entries[4 * w + 2], entries[4 * w + 1], entries[4 * w]});
        end
      end
      for (int g = 0; g < groups; g++) begin
        for (int s = 0; s < 4; s++) begin
          if (sram_words(g, s) > 256) begin
            fault = $sformatf("group %0d needs %0d words in SRAM %0d", g, sram_words(g, s), s);
          end
        end
      end
    endfunction

    function int sram_words(input int group, input int sram);
      int words;
      words = 0;
      for (int l = 4 * sram; l < 4 * sram + 4; l++) begin
        words += row_word_count[group * LANES + l];
      end
      return words;
    endfunction

    // Word slot of its SRAM, and entry, that hold the row end of a lane
    function int row_end_word(input int group, input int lane);
      int word;
      word = -1;
      for (int l = 4 * (lane / 4); l <= lane; l++) begin
        word += row_word_count[group * LANES + l];
      end
      return word;
    endfunction

    function int row_end_entry(input int group, input int lane);
      return (row_entry_count[group * LANES + lane] - 1) % 4;
    endfunction

    function int group_entries(input int group);
      int entries;
      entries = 0;
      for (int l = 0; l < LANES; l++) begin
        entries += row_entry_count[group * LANES + l];
      end
      return entries;
    endfunction

    // E_g of the table, the entry count unless the job sets its own
    function int planned_entries(input int group);
      return group < plan_entries.size() ? plan_entries[group] : group_entries(group);
    endfunction

    function void packet_add(input logic [255:0] data);
      packet_data.push_back(data);
      packet_last.push_back(1'b0);
    endfunction

    function void packet_close();
      packet_last[packet_last.size() - 1] = 1'b1;
    endfunction

    function void build_header(input int groups_field, input int length_field, input int vectors_field);
      logic [255:0] beat;
      packet_data.delete();
      packet_last.delete();
      beat = '0;
      beat[3:0]   = 4'd1;
      beat[14:8]  = 7'(groups_field);
      beat[27:16] = 12'(length_field);
      beat[47:32] = 16'(vectors_field);
      packet_add(beat);
      for (int g = 0; g < groups; g++) begin
        beat = '0;
        for (int l = 0; l < LANES; l++) begin
          beat[8 * l +: 8] = 8'(row_word_count[g * LANES + l]);
        end
        beat[143:128] = 16'(planned_entries(g));
        packet_add(beat);
      end
      packet_close();
    endfunction

    // Word k of SRAM s: lane 4s's words, then lane 4s+1's, and so on; slots
    // past the group's words carry junk
    function void build_group(input int group);
      logic [255:0] beat;
      int           depth;
      int           lane;
      int           index;
      depth = 0;
      for (int s = 0; s < 4; s++) begin
        if (sram_words(group, s) > depth) begin
          depth = sram_words(group, s);
        end
      end
      packet_data.delete();
      packet_last.delete();
      beat = '0;
      beat[3:0]  = 4'd2;
      beat[13:8] = 6'(group);
      packet_add(beat);
      for (int k = 0; k < depth; k++) begin
        for (int s = 0; s < 4; s++) begin
          lane = 4 * s;
          index = k;
          while (lane < 4 * s + 4 && index >= row_word_count[group * LANES + lane]) begin
            index -= row_word_count[group * LANES + lane];
            lane++;
          end
          if (lane < 4 * s + 4) begin
            beat[64 * s +: 64] = row_word[row_word_first[group * LANES + lane] + index];
          end else begin
            beat[64 * s +: 64] = {random(), random()};
          end
        end
        packet_add(beat);
      end
      packet_close();
    endfunction

    // Activations past N carry junk, which the design must ignore
    function void build_vector(input int vector);
      logic [255:0] beat;
      int           index;
      packet_data.delete();
      packet_last.delete();
      beat = '0;
      beat[3:0]   = 4'd3;
      beat[31:16] = 16'(vector);
      packet_add(beat);
      for (int k = 0; k < (length + 31) / 32; k++) begin
        for (int i = 0; i < 32; i++) begin
          index = 32 * k + i;
          beat[8 * i +: 8] = index < length ? activation[vector * length + index] : 8'(random());
        end
        packet_add(beat);
      end
      packet_close();
    endfunction

    // A vector cut short arrives padded with zeros
    function void truncate(input int vector, input int data_beats);
      for (int i = 32 * data_beats; i < length; i++) begin
        activation[vector * length + i] = 8'sd0;
      end
    endfunction

    // Beat (v * G + g) * 4 + q holds lanes 4q..4q+3 of group g on vector v
    function void compute_expected();
      int           sum;
      int           row;
      logic [127:0] beat;
      expected.delete();
      for (int v = 0; v < vectors; v++) begin
        for (int g = 0; g < groups; g++) begin
          for (int q = 0; q < 4; q++) begin
            beat = '0;
            for (int i = 0; i < 4; i++) begin
              row = g * LANES + 4 * q + i;
              sum = 0;
              for (int c = 0; c < length; c++) begin
                if (weight[row * length + c] != 0) begin
                  sum += int'(weight[row * length + c]) * int'(activation[v * length + c]);
                end
              end
              beat[32 * i +: 32] = sum;
            end
            expected.push_back(beat);
          end
        end
      end
    endfunction
  endclass

  LayerJob job;

  task automatic job_new(input int groups, input int length, input int vectors);
    job = new(groups, length, vectors, {data_random(), data_random()});
  endtask

  task automatic job_encode();
    job.encode();
    if (job.fault != "") begin
      fail({"bench: ", job.fault});
    end
  endtask

  task automatic packet_push(input int tag_first, input int tag_last);
    for (int i = 0; i < job.packet_data.size(); i++) begin
      source_push(job.packet_data[i], job.packet_last[i],
                  (i == 0 ? tag_first : 0) | (i == job.packet_data.size() - 1 ? tag_last : 0));
    end
  endtask

  task automatic job_expect();
    void'(scoreboard_add_job(job.groups, job.vectors));
    job.compute_expected();
    for (int i = 0; i < job.expected.size(); i++) begin
      expect_beat.push_back(job.expected[i]);
    end
  endtask

  task automatic job_send_load();
    job_encode();
    job.build_header(job.groups, job.length, job.vectors);
    packet_push(TAG_LOAD_START, 0);
    for (int g = 0; g < job.groups; g++) begin
      job.build_group(g);
      packet_push(0, g == job.groups - 1 ? TAG_LOAD_END : 0);
    end
  endtask

  task automatic job_send_vectors();
    for (int v = 0; v < job.vectors; v++) begin
      job.build_vector(v);
      packet_push(v == 0 ? TAG_LAYER_START : 0, 0);
    end
  endtask

  task automatic job_send();
    job_send_load();
    job_send_vectors();
    job_expect();
  endtask

  task automatic small_job(input int groups, input int length, input int vectors, input int percent);
    job_new(groups, length, vectors);
    job.rows_random(percent);
    job_send();
  endtask

  // ==========================================================================
  // Cases from the reference model
  // ==========================================================================

  logic [259:0] case_stream[0:8191];
  logic [127:0] case_result[0:16383];
  logic [31:0]  case_info[0:7];
  int           case_groups;
  int           case_vectors;
  int           case_load_beats;
  int           case_model_cycles;

  task automatic case_send(input string name);
    int beats;
    foreach (case_info[i]) begin
      case_info[i] = '0;
    end
    $readmemh({"tests/cases/", name, "_info.hex"}, case_info);
    $readmemh({"tests/cases/", name, "_stream.hex"}, case_stream);
    $readmemh({"tests/cases/", name, "_results.hex"}, case_result);
    beats = int'(case_info[0]);
    case_groups = int'(case_info[1]);
    case_vectors = int'(case_info[3]);
    case_load_beats = int'(case_info[4]);
    case_model_cycles = int'(case_info[5]);
    if (beats == 0 || beats > 8192 || case_groups * case_vectors * 4 > 16384) begin
      fail($sformatf("case %s unreadable (%0d beats)", name, beats));
      return;
    end
    for (int i = 0; i < beats; i++) begin
      source_push(case_stream[i][255:0], case_stream[i][256],
                  (i == 0 ? TAG_LOAD_START : 0) | (i == case_load_beats - 1 ? TAG_LOAD_END : 0) |
                  (i == case_load_beats ? TAG_LAYER_START : 0));
    end
    void'(scoreboard_add_job(case_groups, case_vectors));
    for (int i = 0; i < case_groups * case_vectors * 4; i++) begin
      expect_beat.push_back(case_result[i]);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(16);
    wait_negedge();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(24);
    sink_pause = 1'b0;
  endtask

  // After a core reset the parser discards beats through the first tlast.
  // A host that does not know whether a packet was cut sends one beat with
  // tlast: a parser in that state drops it silently, one waiting for a job
  // flags it as a bad type.
  task automatic stream_resync(input string when);
    logic [31:0] value;
    source_push(256'h0, 1'b1, 0);
    wait_source_empty(200);
    wait_cycles(30);
    reg_read(REG_ERROR, value);
    if (value == ERROR_TYPE) begin
      $display("%s: closing beat flagged as a bad type (parser was waiting for a job)", when);
      reg_write(REG_ERROR, ERROR_TYPE);
      reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    end else if (value == 0) begin
      $display("%s: closing beat dropped (parser was discarding through tlast)", when);
    end else begin
      fail($sformatf("%s: ERROR reads %h after one closing beat", when, value));
    end
  endtask

  // ==========================================================================
  // Shared checks
  // ==========================================================================

  task automatic check_cycle_registers(input longint layer, input longint load, input string name);
    logic [31:0] value;
    reg_read(REG_LAYER_CYCLES, value);
    $display("%s: LAYER_CYCLES register %0d, pins %0d", name, value, layer);
    if (value > layer + 3 || value + 3 < layer) begin
      fail($sformatf("%s: LAYER_CYCLES %0d, measured %0d at the pins", name, value, layer));
    end
    reg_read(REG_LOAD_CYCLES, value);
    $display("%s: LOAD_CYCLES register %0d, pins %0d", name, value, load);
    if (value > load + 3 || value + 3 < load) begin
      fail($sformatf("%s: LOAD_CYCLES %0d, measured %0d at the pins", name, value, load));
    end
  endtask

  task automatic check_idle_stream(input string name);
    if (source_data.size() != 0) begin
      fail($sformatf("%s: %0d stream beats never accepted", name, source_data.size()));
    end
    if (packet_count != 0) begin
      fail($sformatf("%s: a result packet stopped after %0d beats", name, packet_count));
    end
  endtask

  // A read and a write of SCRATCH offered together: a read accepted in the
  // cycle of the write, or before it, returns the old value; one accepted
  // after the write response returns the new one.
  int same_cycle_hits = 0;

  task automatic read_write_race(input int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    old_value = data_random();
    new_value = ~old_value;
    reg_write(REG_SCRATCH, old_value);
    fork
      reg_write(REG_SCRATCH, new_value);
      begin
        repeat (delay) @(posedge clk_reg_out);
        reg_read(REG_SCRATCH, value);
      end
    join
    if (read_accept_cycle == write_accept_cycle) begin
      same_cycle_hits++;
    end
    if (read_accept_cycle <= write_accept_cycle && value != old_value) begin
      fail($sformatf("read accepted with or before a write returned %h, not the old %h", value, old_value));
    end
    if (read_accept_cycle > write_response_cycle && value != new_value) begin
      fail($sformatf("read after a write response returned %h, not %h", value, new_value));
    end
    if (value != old_value && value != new_value) begin
      fail($sformatf("SCRATCH read %h during a write of %h over %h", value, new_value, old_value));
    end
  endtask

  // ==========================================================================
  // Test: smoke
  // ==========================================================================

  task automatic test_smoke();
    longint      layer;
    longint      load;
    watchdog_cycles = 20000;

    check_defaults("after power-on");
    check_register(REG_JOBS_DONE, 0, 32'hFFFFFFFF, "JOBS_DONE after power-on");
    check_register(REG_STEALS, 0, 32'hFFFFFFFF, "STEALS after power-on");
    check_register(REG_STATUS, 0, 32'h00000003, "STATUS after power-on");
    stream_resync("power-on");
    check_register(12'h034, 0, 32'hFFFFFFFF, "unmapped 034");
    check_register(12'hFFC, 0, 32'hFFFFFFFF, "unmapped FFC");
    reg_write(REG_ID, 32'h0);
    reg_write(12'h100, 32'hFFFFFFFF);
    check_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    check_register(12'h100, 0, 32'hFFFFFFFF, "unmapped 100 after a write");

    // byte strobes on SCRATCH
    reg_write(REG_SCRATCH, 32'hFFFFFFFF);
    reg_write(REG_SCRATCH, 32'h12345678, 4'b0101);
    check_register(REG_SCRATCH, 32'hFF34FF78, 32'hFFFFFFFF, "SCRATCH after strobes 0101");
    reg_write(REG_SCRATCH, 32'h00000000, 4'b1000);
    check_register(REG_SCRATCH, 32'h0034FF78, 32'hFFFFFFFF, "SCRATCH after strobe 1000");
    reg_write(REG_IRQ_ENABLE, IRQ_DONE, 4'b0000);
    check_register(REG_IRQ_ENABLE, 0, 32'h0000000F, "IRQ_ENABLE after an empty strobe");
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    check_register(REG_IRQ_ENABLE, IRQ_DONE, 32'h0000000F, "IRQ_ENABLE");

    for (int delay = 0; delay < 4; delay++) begin
      read_write_race(delay);
    end

    small_job(2, 64, 3, 30);
    wait_jobs(5000);
    layer = last_result_cycle - tag_cycle[2] + 1;
    load = tag_cycle[1] - tag_cycle[0] + 1;
    wait_irq(1'b1, 100, "DONE");
    check_register(REG_IRQ_STATUS, IRQ_DONE, 32'hFFFFFFFF, "IRQ_STATUS after a job");
    check_register(REG_JOBS_DONE, 1, 32'hFFFFFFFF, "JOBS_DONE after a job");
    check_register(REG_STATUS, 0, 32'h00000003, "STATUS after a job");
    check_cycle_registers(layer, load, "smoke");

    // W1C: a byte without strobe clears nothing
    reg_write(REG_IRQ_STATUS, 32'hFFFFFFFF, 4'b1110);
    check_register(REG_IRQ_STATUS, IRQ_DONE, 32'hFFFFFFFF, "IRQ_STATUS after W1C without byte 0");
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    check_register(REG_IRQ_STATUS, 0, 32'hFFFFFFFF, "IRQ_STATUS after W1C");
    wait_irq(1'b0, 20, "DONE cleared");

    // a second job with the interrupt masked
    reg_write(REG_IRQ_ENABLE, 0);
    small_job(3, 40, 2, 50);
    wait_jobs(5000);
    wait_cycles(20);
    if (irq) begin
      fail("irq high while masked");
    end
    check_register(REG_IRQ_STATUS, IRQ_DONE, 32'hFFFFFFFF, "IRQ_STATUS after a masked job");
    check_register(REG_JOBS_DONE, 2, 32'hFFFFFFFF, "JOBS_DONE after two jobs");
    $display("smoke: %0d of 4 read/write races met in one cycle", same_cycle_hits);
    check_idle_stream("smoke");
  endtask

  // ==========================================================================
  // Test: workload and virus
  // ==========================================================================

  task automatic run_case(input string name);
    longint layer;
    longint load;
    watchdog_cycles = 120000;
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    case_send(name);
    wait_jobs(100000);
    wait_irq(1'b1, 100, "DONE");
    layer = last_result_cycle - tag_cycle[2] + 1;
    load = tag_cycle[1] - tag_cycle[0] + 1;
    if (name == "benchmark") begin
      $display("FIGURE layer_cycles %0d", layer);
      $display("FIGURE load_cycles %0d", load);
      $display("FIGURE job_cycles %0d", layer + load);
      $display("model layer_cycles %0d", case_model_cycles);
    end else begin
      $display("FIGURE %s_cycles %0d", name, last_result_cycle - tag_cycle[0] + 1);
      $display("FIGURE %s_layer_cycles %0d", name, layer);
      $display("FIGURE %s_start_ns %0d", name, longint'(real'(tag_cycle[2]) * period_ns));
      $display("FIGURE %s_end_ns %0d", name, longint'(real'(last_result_cycle) * period_ns));
      $display("model %s layer_cycles %0d", name, case_model_cycles);
    end
    check_cycle_registers(layer, load, name);
    check_register(REG_JOBS_DONE, 1, 32'hFFFFFFFF, "JOBS_DONE");
    check_register(REG_STEALS, 0, 32'hFFFFFFFF, "STEALS after one job");
    check_register(REG_IRQ_STATUS, IRQ_DONE, 32'hFFFFFFFF, "IRQ_STATUS");
    check_register(REG_ERROR, 0, 32'hFFFFFFFF, "ERROR");
    check_idle_stream(name);
  endtask

  // ==========================================================================
  // Test: idle
  // ==========================================================================

  task automatic test_idle();
    logic [31:0] value;
    real         start;
    longint      polls;
    watchdog_cycles = 20000;
    small_job(4, 96, 2, 25);
    wait_jobs(5000);
    wait_cycles(50);
    start = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(start));
    polls = 0;
    while ($realtime < start + 3000.0 * period_ns) begin
      reg_read(REG_STATUS, value);
      polls++;
      if (value[1:0] != 2'b00) begin
        fail($sformatf("STATUS %h while idle", value));
      end
      if (m_axis_tvalid || s_axis_tvalid) begin
        fail("stream traffic while idle");
      end
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    $display("idle: %0d STATUS reads", polls);
    check_register(REG_JOBS_DONE, 1, 32'hFFFFFFFF, "JOBS_DONE after idle");
    small_job(1, 32, 1, 50);
    wait_jobs(5000);
    check_idle_stream("idle");
  endtask

  // ==========================================================================
  // Test: core_reset
  // ==========================================================================

  // Stale packets whose inner beats look like job headers
  task automatic push_stale_vector(input int beats);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = 4'd3;
    source_push(beat, 1'b0, 0);
    for (int k = 0; k < beats; k++) begin
      beat = {data_random(), data_random(), data_random(), data_random(),
              data_random(), data_random(), data_random(), data_random()};
      beat[3:0] = 4'd1;
      source_push(beat, k == beats - 1, 0);
    end
  endtask

  task automatic wait_mid_traffic(input int limit);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (packet_count == 2 && source_inside_packet && s_axis_tvalid) begin
        break;
      end
      if (cycle - start > limit) begin
        fail("never saw a result packet and a stream packet open together");
        break;
      end
    end
  endtask

  // A core reset lands while the scheduler plans a 32-group table, offset
  // cycles after its ninth beat was taken. Every load is 0 after the reset,
  // so the single group of the next job must go to tile 0.
  task automatic core_reset_in_planning(input int offset);
    logic [31:0] value;
    longint      beats;
    longint      start;

    job_new(32, 64, 1);
    job.rows_random(5);
    job_encode();
    job.build_header(job.groups, job.length, job.vectors);
    beats = source_beats;
    packet_push(0, 0);
    while (source_beats < beats + 9) begin
      @(posedge clk);
    end
    wait_cycles(offset);
    wait_negedge();
    rst_n = 1'b0;
    wait_cycles(6);
    wait_negedge();
    rst_n = 1'b1;
    wait_cycles(8);
    source_keep_packets(1);
    if (source_data.size() == 0) begin
      stream_resync("core reset after a whole table");
    end

    // results held back, so tile 0 keeps work while STATUS is read
    sink_pause = 1'b1;
    job_new(1, 64, 6);
    job.rows_random(30);
    job_send();
    start = cycle;
    while (!m_axis_tvalid && cycle - start < 5000) begin
      @(posedge clk);
    end
    wait_cycles(20);
    reg_read(REG_STATUS, value);
    if (value[15:8] != 8'hFE) begin
      fail($sformatf("core reset %0d cycles into a table scan: single group left tiles %b drained", offset,
                     value[15:8]));
    end
    sink_pause = 1'b0;
    wait_jobs(5000);
  endtask

  task automatic test_core_reset();
    int          clock_edges;
    watchdog_cycles = 30000;
    reg_write(REG_SCRATCH, 32'hC0DE1234);
    reg_write(REG_IRQ_ENABLE, IRQ_ABORT | IRQ_DONE);
    job_new(4, 256, 14);
    job.rows_random(40);
    job_send();

    // core reset with a packet open on each stream
    wait_mid_traffic(20000);
    wait_negedge();
    rst_n = 1'b0;
    clock_edges = 0;
    fork
      begin
        repeat (12) @(posedge clk);
      end
      begin
        repeat (12) begin
          @(posedge clk_reg_out);
          clock_edges++;
        end
      end
    join_any
    wait_negedge();
    rst_n = 1'b1;
    if (clock_edges < 5) begin
      fail($sformatf("clk_reg_out gave %0d edges in 12 cycles of core reset", clock_edges));
    end
    scoreboard_abort();

    // the cut packet goes on, then a stale packet, then a new job
    source_keep_packets(1);
    push_stale_vector(3);
    job_new(3, 100, 4);
    job.rows_random(30);
    job_send();
    wait_jobs(10000);

    check_register(REG_SCRATCH, 32'hC0DE1234, 32'hFFFFFFFF, "SCRATCH after core reset");
    check_register(REG_IRQ_ENABLE, IRQ_ABORT | IRQ_DONE, 32'h0000000F, "IRQ_ENABLE after core reset");
    wait_irq(1'b1, 100, "ABORT");
    check_register(REG_IRQ_STATUS, IRQ_ABORT | IRQ_DONE, 32'hFFFFFFFF, "IRQ_STATUS after core reset and a job");
    check_register(REG_JOBS_DONE, 1, 32'hFFFFFFFF, "JOBS_DONE after an aborted and a whole job");
    reg_write(REG_IRQ_STATUS, IRQ_ABORT | IRQ_DONE);
    wait_irq(1'b0, 20, "ABORT cleared");

    // a core reset while idle also reports
    wait_negedge();
    rst_n = 1'b0;
    wait_cycles(6);
    wait_negedge();
    rst_n = 1'b1;
    wait_cycles(10);
    wait_irq(1'b1, 100, "ABORT while idle");
    check_register(REG_IRQ_STATUS, IRQ_ABORT, 32'hFFFFFFFF, "IRQ_STATUS after an idle core reset");
    stream_resync("idle core reset");
    small_job(1, 16, 2, 60);
    wait_jobs(5000);

    // core reset during planning, at phases spread over one tile scan
    for (int offset = 0; offset < 14; offset += 2) begin
      core_reset_in_planning(offset);
    end
    check_idle_stream("core_reset");
  endtask

  // ==========================================================================
  // Test: reg_reset
  // ==========================================================================

  // First read after a register reset, alone or with the core reset. Edge n
  // is the n-th core rising edge after the pins rise, edge 1 the first to
  // sample the new level. The pins rise at a falling edge, so edge n comes
  // n - 0.5 periods after them.
  bit          first_read_active = 1'b0;
  real         first_read_rise;
  int          first_read_clock[$];
  int          first_read_taken;
  int          first_read_ready;
  bit          first_read_answered;
  logic [31:0] first_read_data;

  function automatic int edge_after_rise();
    return int'(($realtime - first_read_rise) / period_ns + 0.5);
  endfunction

  always @(posedge clk_reg_out) begin
    if (first_read_active) begin
      first_read_clock.push_back(edge_after_rise());
      if (s_axil_rvalid && first_read_taken > 0 && !first_read_answered) begin
        first_read_answered = 1'b1;
        first_read_data = s_axil_rdata;
      end
      if (s_axil_arvalid && s_axil_arready && first_read_taken == 0) begin
        first_read_taken = edge_after_rise();
      end
    end
  end

  always @(posedge clk) begin
    if (first_read_active && s_axil_arready && first_read_ready == 0) begin
      first_read_ready = edge_after_rise();
    end
  end

  // By Interface 7.1 the register logic makes its first update at the
  // first clk_reg edge after edge 4, or at edge 14 when both pins rise
  // together, and takes the waiting read one clk_reg edge later. arready
  // stays low up to the first update. The pins fall at the falling edge
  // after a core edge with a clk_reg edge (phase 1) or without one (phase
  // 0). Returns what went wrong, or an empty string.
  task automatic first_read_after_reset(input bit with_core, input int low_cycles, input bit phase,
                                        output string problem);
    string pins;
    string edges;
    int    update_edge;
    int    expected_edge;
    int    searched;
    pins = with_core ? "both reset pins" : "reg_rst_n";
    problem = "";

    // falling edge of the chosen phase
    searched = 0;
    do begin
      wait_negedge();
      searched++;
    end while (reg_clock_with_edge != phase && searched < 4);
    if (reg_clock_with_edge != phase) begin
      problem = $sformatf("clk_reg %s on 4 core edges in a row before %s fell", phase ? "did not rise" : "rose",
                          pins);
      return;
    end
    reg_rst_n = 1'b0;
    if (with_core) begin
      rst_n = 1'b0;
    end
    wait_cycles(low_cycles);
    wait_negedge();

    // read offered from the first cycle after the rise
    first_read_rise = $realtime;
    first_read_clock.delete();
    first_read_taken = 0;
    first_read_ready = 0;
    first_read_answered = 1'b0;
    first_read_active = 1'b1;
    s_axil_araddr = REG_ID;
    s_axil_arvalid = 1'b1;
    reg_rst_n = 1'b1;
    if (with_core) begin
      rst_n = 1'b1;
    end
    while (first_read_taken == 0 && edge_after_rise() < 40) begin
      wait_negedge();
    end
    s_axil_arvalid = 1'b0;
    while (!first_read_answered && edge_after_rise() < 60) begin
      wait_negedge();
    end
    first_read_active = 1'b0;

    // expected edges
    update_edge = -1;
    edges = "";
    foreach (first_read_clock[i]) begin
      if (first_read_clock[i] > 4 && update_edge < 0) begin
        update_edge = first_read_clock[i];
      end
      if (first_read_clock[i] <= 16) begin
        edges = $sformatf("%s %0d", edges, first_read_clock[i]);
      end
    end
    if (with_core) begin
      update_edge = 14;
    end
    expected_edge = update_edge + 2;
    $display("%s low %0d cycles, clk_reg on edges%s: ID read taken at edge %0d, arready high from edge %0d",
             pins, low_cycles, edges, first_read_taken, first_read_ready);

    if (!with_core && (update_edge < 5 || update_edge > 6)) begin
      problem = $sformatf("clk_reg edges%s after %s rose, none at edge 5 or 6", edges, pins);
    end else if (first_read_taken == 0) begin
      problem = $sformatf("ID read after %s low %0d cycles not taken by edge 40", pins, low_cycles);
    end else if (first_read_taken != expected_edge) begin
      problem = $sformatf("ID read after %s low %0d cycles taken at edge %0d, expected edge %0d (clk_reg on edges%s)",
                          pins, low_cycles, first_read_taken, expected_edge, edges);
    end else if (first_read_ready <= update_edge) begin
      problem = $sformatf("arready high from edge %0d after %s rose, before the first update at edge %0d",
                          first_read_ready, pins, update_edge);
    end else if (!first_read_answered || first_read_data != ID_VALUE) begin
      problem = $sformatf("ID read after %s low %0d cycles returned %h (answered %0d)", pins, low_cycles,
                          first_read_data, first_read_answered);
    end
  endtask

  // Every low length from 3 to 9 cycles from both clk_reg phases at the fall
  task automatic first_read_edges(input bit with_core);
    string problem;
    string first_problem;
    int    wrong;
    wrong = 0;
    first_problem = "";
    for (int low_cycles = 3; low_cycles <= 9; low_cycles++) begin
      for (int phase = 0; phase < 2; phase++) begin
        first_read_after_reset(with_core, low_cycles, phase[0], problem);
        if (problem != "") begin
          wrong++;
          if (first_problem == "") begin
            first_problem = problem;
          end
        end
        wait_cycles(10);
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s, %0d of 14 resets wrong", first_problem, wrong));
    end
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    longint      reads;
    bit          reset_over;
    bit          zero_seen;
    watchdog_cycles = 40000;
    register_reset_check = 1'b1;
    reg_write(REG_SCRATCH, 32'h5A5A0FF0);
    reg_write(REG_IRQ_ENABLE, 32'hF);

    // a vector packet with a wrong index leaves ERROR set before the reset
    job_new(4, 384, 10);
    job.rows_random(45);
    job_send_load();
    for (int v = 0; v < job.vectors; v++) begin
      job.build_vector(v);
      if (v == 1) begin
        job.packet_data[0][31:16] = 16'd7;
      end
      packet_push(0, 0);
    end
    job_expect();
    wait_irq(1'b1, 10000, "ERROR before the reset");
    wait_mid_traffic(20000);

    // register accesses continue through the reset
    reset_over = 1'b0;
    fork
      begin
        reads = 0;
        zero_seen = 1'b0;
        while (!reset_over || reads < 4) begin
          reg_read(REG_SCRATCH, value);
          if (reset_over) begin
            reads++;
          end
          if (last_read_lost) begin
            continue;
          end
          if (value == 0) begin
            zero_seen = 1'b1;
          end else if (value != 32'h5A5A0FF0 || zero_seen) begin
            fail($sformatf("SCRATCH read %h around a register reset", value));
          end
        end
      end
      begin
        wait_cycles(3);
        wait_negedge();
        reg_rst_n = 1'b0;
        wait_cycles(20);
        wait_negedge();
        reg_rst_n = 1'b1;
        reset_over = 1'b1;
      end
    join

    check_register(REG_SCRATCH, 0, 32'hFFFFFFFF, "SCRATCH after register reset");
    check_register(REG_IRQ_ENABLE, 0, 32'hFFFFFFFF, "IRQ_ENABLE after register reset");
    check_register(REG_ERROR, 0, 32'hFFFFFFFF, "ERROR after register reset");
    check_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after register reset");
    if (!jobs_open()) begin
      fail("job ended before the registers were checked; lengthen it");
    end
    check_register(REG_STATUS, 1, 32'h00000001, "STATUS during the job after register reset");
    if (irq) begin
      fail("irq high after register reset");
    end
    wait_jobs(30000);
    wait_cycles(20);
    check_register(REG_IRQ_STATUS, IRQ_DONE, 32'hFFFFFFFF, "IRQ_STATUS after the job");
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    wait_irq(1'b1, 40, "DONE after register reset");
    check_register(REG_JOBS_DONE, 1, 32'hFFFFFFFF, "JOBS_DONE after the job");

    // an access in the first cycle after the reset ends
    wait_negedge();
    reg_rst_n = 1'b0;
    wait_cycles(8);
    fork
      begin
        wait_negedge();
        reg_rst_n = 1'b1;
      end
      reg_read(REG_SCRATCH, value);
    join
    if (read_accept_cycle < 0 || value != 0) begin
      fail($sformatf("first read after register reset returned %h", value));
    end

    // job counters cleared with the array idle
    check_register(REG_JOBS_DONE, 0, 32'hFFFFFFFF, "JOBS_DONE after a register reset while idle");
    check_register(REG_LAYER_CYCLES, 0, 32'hFFFFFFFF, "LAYER_CYCLES after a register reset while idle");
    check_register(REG_LOAD_CYCLES, 0, 32'hFFFFFFFF, "LOAD_CYCLES after a register reset while idle");

    fork
      begin
        wait_negedge();
        reg_rst_n = 1'b0;
        wait_cycles(8);
        wait_negedge();
        reg_rst_n = 1'b1;
      end
      begin
        wait_cycles(2);
        reg_write(REG_SCRATCH, 32'h600DF00D);
      end
    join
    check_register(REG_SCRATCH, 32'h600DF00D, 32'hFFFFFFFF, "SCRATCH written across the reset release");

    // the edge of the first read after the rise
    first_read_edges(1'b0);
    small_job(2, 64, 2, 40);
    wait_jobs(5000);
    check_idle_stream("reg_reset");
  endtask

  // ==========================================================================
  // Test: both_reset
  // ==========================================================================

  task automatic test_both_reset();
    int          clock_edges;
    watchdog_cycles = 30000;
    register_reset_check = 1'b1;

    // non-default values everywhere, with DONE and ERROR pending
    reg_write(REG_IRQ_ENABLE, 32'hF);
    reg_write(REG_SCRATCH, 32'hFEEDBEEF);
    small_job(1, 32, 1, 50);
    wait_jobs(5000);
    source_push(256'h5, 1'b1, 0);
    wait_irq(1'b1, 200, "DONE before both resets");
    wait_cycles(40);
    check_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_ERROR, 32'hFFFFFFFF, "IRQ_STATUS before both resets");
    check_register(REG_ERROR, ERROR_TYPE, 32'hFFFFFFFF, "ERROR before both resets");

    // both resets in mid-operation
    job_new(4, 256, 10);
    job.rows_random(40);
    job_send();
    wait_mid_traffic(20000);
    wait_negedge();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(20);
    wait_negedge();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scoreboard_abort();
    source_keep_packets(1);

    clock_edges = 0;
    fork
      begin
        repeat (24) @(posedge clk);
      end
      begin
        forever begin
          @(posedge clk_reg_out);
          clock_edges++;
        end
      end
    join_any
    if (clock_edges < 6) begin
      fail($sformatf("clk_reg_out gave %0d edges in 24 cycles after both resets", clock_edges));
    end

    check_defaults("after both resets");
    check_register(REG_JOBS_DONE, 0, 32'hFFFFFFFF, "JOBS_DONE after both resets");
    check_register(REG_LAYER_CYCLES, 0, 32'hFFFFFFFF, "LAYER_CYCLES after both resets");
    check_register(REG_LOAD_CYCLES, 0, 32'hFFFFFFFF, "LOAD_CYCLES after both resets");
    check_register(REG_STEALS, 0, 32'hFFFFFFFF, "STEALS after both resets");
    check_register(REG_BIST_FAIL_LO, 0, 32'hFFFFFFFF, "BIST_FAIL_LO after both resets");
    check_register(REG_BIST_FAIL_HI, 0, 32'hFFFFFFFF, "BIST_FAIL_HI after both resets");
    check_register(REG_STATUS, 0, 32'h00000003, "STATUS after both resets");
    if (irq) begin
      fail("irq high after both resets");
    end

    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    job_new(2, 200, 3);
    job.rows_random(35);
    job_send();
    wait_jobs(10000);
    wait_irq(1'b1, 100, "DONE after both resets");
    check_register(REG_JOBS_DONE, 1, 32'hFFFFFFFF, "JOBS_DONE after both resets and a job");

    // the edge of the first read after both pins rise together
    first_read_edges(1'b1);
    stream_resync("both resets");
    check_idle_stream("both_reset");
  endtask

  // ==========================================================================
  // Test: steal
  // ==========================================================================

  // Tile of each group by the planning rule: the least load with room,
  // ties to the lower index. A tile's load is the job's planned entries
  // there plus its work left on the previous job.
  function automatic void plan_job(input LayerJob layer, input longint work[8], output int tile_of[MAX_GROUPS]);
    longint load[8];
    int     held[8];
    int     words[8][4];
    int     best;
    bit     room;
    for (int t = 0; t < 8; t++) begin
      load[t] = work[t];
      held[t] = 0;
      for (int s = 0; s < 4; s++) begin
        words[t][s] = 0;
      end
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      tile_of[g] = -1;
    end
    for (int g = 0; g < layer.groups; g++) begin
      best = -1;
      for (int t = 0; t < 8; t++) begin
        room = held[t] < 4;
        for (int s = 0; s < 4; s++) begin
          if (words[t][s] + layer.sram_words(g, s) > 256) begin
            room = 1'b0;
          end
        end
        if (room && (best < 0 || load[t] < load[best])) begin
          best = t;
        end
      end
      tile_of[g] = best;
      if (best >= 0) begin
        load[best] += longint'(layer.planned_entries(g));
        held[best]++;
        for (int s = 0; s < 4; s++) begin
          words[best][s] += layer.sram_words(g, s);
        end
      end
    end
  endfunction

  // The next job is planned while tiles 0 and 1 still sweep the previous
  // one, whose table gave them 8 and 1 entries. Whatever vectors each has
  // left, tile 1 is then the lighter, so the last group of the next job
  // goes there once six heavy groups have taken tiles 2 to 7. STATUS
  // shows the plan as the tiles that have not drained.
  task automatic planning_after_job();
    LayerJob     first_job;
    LayerJob     second_job;
    longint      work[8];
    int          tile_of[MAX_GROUPS];
    int          expected_tiles[MAX_GROUPS];
    int          first_index;
    logic [7:0]  mask;
    logic [31:0] steals;
    logic [31:0] value;
    longint      start;

    // The scheduler updates each tile's remaining work only while the
    // stream clock runs, so a layer's last figures can outlive it. A job
    // with no planned entries that runs for some hundred cycles clears them.
    job_new(1, 256, 4);
    job.rows_random(20);
    job.plan_entries = '{0};
    job_send();
    wait_jobs(5000);

    job_new(2, 256, 4);
    job.rows_random(60);
    for (int r = 0; r < LANES; r++) begin
      for (int c = 0; c < job.length; c++) begin
        job.weight[(LANES + r) * job.length + c] = job.weight[r * job.length + c];
      end
    end
    job.plan_entries = '{8, 1};
    job_encode();
    first_job = job;
    for (int t = 0; t < 8; t++) begin
      work[t] = 0;
    end
    plan_job(first_job, work, tile_of);
    if (tile_of[0] != 0 || tile_of[1] != 1) begin
      fail($sformatf("bench: first job planned on tiles %0d and %0d", tile_of[0], tile_of[1]));
    end

    job_new(7, 256, 6);
    job.rows_random(10);
    job.plan_entries = '{60000, 60000, 60000, 60000, 60000, 60000, 1};
    job_encode();
    second_job = job;
    for (int left_0 = 1; left_0 <= first_job.vectors; left_0++) begin
      for (int left_1 = 1; left_1 <= first_job.vectors; left_1++) begin
        work[0] = longint'(first_job.planned_entries(0)) * left_0;
        work[1] = longint'(first_job.planned_entries(1)) * left_1;
        plan_job(second_job, work, tile_of);
        for (int g = 0; g < second_job.groups; g++) begin
          if (left_0 == 1 && left_1 == 1) begin
            expected_tiles[g] = tile_of[g];
          end else if (tile_of[g] != expected_tiles[g]) begin
            fail($sformatf("bench: group %0d of the second job depends on progress", g));
          end
        end
      end
    end
    mask = 8'd0;
    for (int g = 0; g < second_job.groups; g++) begin
      mask[expected_tiles[g]] = 1'b1;
    end

    reg_read(REG_STEALS, steals);
    job = first_job;
    job_send();
    first_index = job_first.size() - 1;
    job = second_job;
    job_send();

    // freeze once the first job is done and the second has begun
    start = cycle;
    while (job_state[first_index] != JOB_DONE ||
           job_left[first_index + 1] == second_job.groups * second_job.vectors) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("first job never done with the second begun");
        break;
      end
    end
    sink_pause = 1'b1;
    wait_cycles(20);
    reg_read(REG_STATUS, value);
    $display("steal: second job planned on tiles %b, STATUS %h", mask, value);
    if (value[15:8] != ~mask) begin
      fail($sformatf("tiles not drained %b while the second job runs, planned %b", ~value[15:8], mask));
    end
    sink_pause = 1'b0;
    wait_jobs(20000);
    check_register(REG_STEALS, steals, 32'hFFFFFFFF, "STEALS after a job planned on the lighter tile");
  endtask

  task automatic test_steal();
    logic [31:0] steals;
    logic [31:0] value;
    watchdog_cycles = 60000;

    // Tile 0 gets a group whose lane 0 carries a dense row and whose other
    // lanes carry one entry each, so its planned entries are few while its
    // sweep is the slowest. The next job's groups are planned on tile 0,
    // which is then the most loaded tile that has not drained.
    job_new(8, 256, 5);
    job.row_span(0, 0, 250);
    for (int l = 1; l < LANES; l++) begin
      job.row_single(l, data_below(256));
    end
    for (int r = LANES; r < 8 * LANES; r++) begin
      job.row_random(r, 70);
    end
    job_send();
    job_new(2, 256, 3);
    job.rows_random(8);
    job_send();
    wait_jobs(20000);
    reg_read(REG_STEALS, steals);
    $display("steal: STEALS %0d after an unbalanced job", steals);
    if (steals == 0) begin
      fail("no steal after an unbalanced job");
    end
    check_register(REG_JOBS_DONE, 2, 32'hFFFFFFFF, "JOBS_DONE after two jobs");

    // two benchmark-sized layers back to back: two groups fill a tile, so
    // a drained tile seldom has room for another and the stream waits
    for (int j = 0; j < 2; j++) begin
      job_new(16, 384, 3);
      job.rows_random(25);
      job_send();
    end
    wait_jobs(40000);
    reg_read(REG_STEALS, value);
    $display("steal: STEALS %0d after two benchmark-sized layers", value);
    if (value < steals) begin
      fail("STEALS went down");
    end
    check_register(REG_JOBS_DONE, 4, 32'hFFFFFFFF, "JOBS_DONE after four jobs");

    planning_after_job();
    check_register(REG_JOBS_DONE, 7, 32'hFFFFFFFF, "JOBS_DONE after seven jobs");
    check_register(REG_ERROR, 0, 32'hFFFFFFFF, "ERROR after the steal jobs");
    check_idle_stream("steal");
  endtask

  // ==========================================================================
  // Test: groups
  // ==========================================================================

  // Rows that make the window slide on consecutive cycles: one nonzero in
  // every 8 columns, one lane just past base + 8 (column 12 onwards)
  task automatic rows_window_stress(input int group);
    for (int l = 0; l < LANES; l++) begin
      case (l % 4)
        0: job.row_stride(group * LANES + l, l % 8, 1'b0);
        1: job.row_stride(group * LANES + l, 12, 1'b0);
        2: job.row_stride(group * LANES + l, 0, 1'b1);
        default: job.row_random(group * LANES + l, 20);
      endcase
    end
  endtask

  // Three jobs of one group, each sent once the one before has completed,
  // whose rows all end before the vector does: every row empty (kind 0),
  // or one nonzero at column 900 or 1500 of 2048 (kind 1). A tile has two
  // activation buffers, so a buffer that is never released stops the job
  // two after it. A hang ends in a core reset, so the next case starts
  // clean.
  task automatic rows_end_early(input int kind);
    logic [31:0] jobs_before;
    logic [31:0] value;
    longint      start;
    string       name;
    name = kind == 0 ? "empty rows" : "rows ending at column 900 or 1500 of 2048";
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    check_register(REG_IRQ_STATUS, 0, 32'hFFFFFFFF, {name, ": IRQ_STATUS before the jobs"});
    reg_read(REG_JOBS_DONE, jobs_before);

    for (int n = 1; n <= 3; n++) begin
      if (kind == 0) begin
        job_new(1, 256, 1);
      end else begin
        job_new(1, 2048, 1);
        for (int l = 0; l < LANES; l++) begin
          job.row_single(l, l % 2 == 0 ? 900 : 1500);
        end
      end
      job_send();

      // Results can all be out before the vector's last beats are in, and
      // the job completes only with both
      start = cycle;
      while ((jobs_open() || source_data.size() > 0) && cycle - start < 3000) begin
        @(posedge clk);
      end
      if (jobs_open() || source_data.size() > 0) begin
        reg_read(REG_STATUS, value);
        fail($sformatf("%s: job %0d of 3 not done after 3000 cycles, %0d packets missing, %0d beats unsent, %s%h",
                       name, n, job_left[job_left.size() - 1], source_data.size(),
                       s_axis_tready ? "STATUS " : "s_axis_tready low, STATUS ", value));
        restart_core();
        return;
      end

      // DONE and the job count of each job
      wait_cycles(20);
      check_register(REG_IRQ_STATUS, IRQ_DONE, 32'hFFFFFFFF, $sformatf("%s: IRQ_STATUS after job %0d", name, n));
      reg_write(REG_IRQ_STATUS, IRQ_DONE);
      check_register(REG_JOBS_DONE, jobs_before + n, 32'hFFFFFFFF,
                     $sformatf("%s: JOBS_DONE after job %0d", name, n));
    end
  endtask

  task automatic test_groups();
    logic [255:0] beat;
    watchdog_cycles = 60000;

    // one group: only tile 0 takes vectors
    job_new(1, 100, 3);
    job.rows_random(30);
    job_send();

    // an empty group table is an error, and the next job passes
    beat = '0;
    beat[3:0] = 4'd1;
    beat[27:16] = 12'd64;
    beat[47:32] = 16'd2;
    source_push(beat, 1'b1, 0);

    job_new(4, 384, 2);
    job.rows_random(25);
    job_send();
    wait_jobs(20000);
    check_errors(ERROR_HEADER, 0, "empty group table");

    // seven groups, window stress in each, width not a multiple of 32
    job_new(7, 100, 3);
    for (int g = 0; g < 7; g++) begin
      rows_window_stress(g);
    end
    job_send();

    // several groups a tile, back to back with the job before
    job_new(20, 100, 2);
    for (int g = 0; g < 20; g++) begin
      if (g % 3 == 0) begin
        rows_window_stress(g);
      end else begin
        for (int l = 0; l < LANES; l++) begin
          job.row_random(g * LANES + l, 10 + 5 * (l % 6));
        end
      end
    end
    job_send();

    // the full table: four groups in every tile, width not a multiple of 8
    job_new(32, 45, 2);
    job.rows_random(35);
    job.row_clear(5);
    job.row_single(LANES + 3, 44);
    job.row_single(2 * LANES, 0);
    job_send();

    // width 384 with two groups a tile and very short rows
    job_new(12, 384, 2);
    job.rows_random(20);
    for (int g = 0; g < 12; g++) begin
      job.row_single(g * LANES + (g % LANES), 383);
      job.row_clear(g * LANES + ((g + 5) % LANES));
    end
    job_send();
    wait_jobs(30000);
    check_register(REG_ERROR, 0, 32'hFFFFFFFF, "ERROR after the group jobs");
    check_register(REG_JOBS_DONE, 6, 32'hFFFFFFFF, "JOBS_DONE after the group jobs");

    for (int kind = 0; kind < 2; kind++) begin
      rows_end_early(kind);
    end
    check_idle_stream("groups");
  endtask

  // ==========================================================================
  // Test: malformed
  // ==========================================================================

  task automatic bad_job(input int groups, input int length, input int vectors);
    job_new(groups, length, vectors);
    job.rows_random(30);
    job_encode();
  endtask

  task automatic good_job();
    small_job(1 + data_below(3), 32 + data_below(64), 2, 30);
  endtask

  task automatic finish_case(input logic [31:0] expected, input logic [31:0] dont_care, input string name);
    wait_jobs(10000);
    wait_source_empty(1000);
    wait_cycles(10);
    check_errors(expected, dont_care, name);
  endtask

  // Clear the row end of a lane in the group packet just built and, unless
  // word is negative, set a last flag in that word slot of the same SRAM
  task automatic move_row_end(input int group, input int lane, input int word, input int entry);
    int sram;
    sram = lane / 4;
    job.packet_data[1 + job.row_end_word(group, lane)][64 * sram + 16 * job.row_end_entry(group, lane) + 12] = 1'b0;
    if (word >= 0) begin
      job.packet_data[1 + word][64 * sram + 16 * entry + 12] = 1'b1;
    end
  endtask

  task automatic check_row_fault_held(input string name);
    logic [31:0] value;
    for (int i = 1; i <= 4; i++) begin
      wait_cycles(40);
      reg_read(REG_STATUS, value);
      if ((value & STATUS_ROW_FAULT) == 0) begin
        fail($sformatf("%s: STATUS reads %h, row fault clear on read %0d of 4", name, value, i));
        return;
      end
    end
  endtask

  // One group of a three-group job has wrong row ends in one SRAM: a lane's
  // row end missing (kind 0), a second row end in the previous lane's last
  // word (kind 1), or the last lane's row end a word early (kind 2). The
  // host stops at the fault and sends no vectors, and the sink holds back
  // anything the tiles offer until the core reset that clears the fault.
  task automatic row_fault_case(input int kind);
    logic [31:0] value;
    string       name;
    int          group;
    int          sram;
    int          first;
    name = kind == 0 ? "row end missing" : kind == 1 ? "two row ends in a word" : "row end before the last word";
    group = kind;
    sram = kind == 0 ? 2 : kind == 1 ? 1 : 3;
    first = group * LANES + 4 * sram;
    sink_pause = 1'b1;
    row_fault_sent = 1'b1;

    job_new(3, 64, 2);
    job.rows_random(30);
    job.row_span(first, 0, 15);
    job.row_span(first + 1, 0, 20);
    job.row_span(first + 3, 0, 20);
    job_encode();
    job.build_header(3, 64, 2);
    packet_push(0, 0);
    for (int g = 0; g < 3; g++) begin
      job.build_group(g);
      if (g == group) begin
        case (kind)
          0: move_row_end(group, 4 * sram + 1, -1, 0);
          1: move_row_end(group, 4 * sram + 1, job.row_end_word(group, 4 * sram),
                          job.row_end_entry(group, 4 * sram) == 0 ? 1 : 0);
          default: move_row_end(group, 4 * sram + 3, job.row_end_word(group, 4 * sram + 3) - 1, 3);
        endcase
      end
      packet_push(0, 0);
    end

    // flagged, and the row fault outlives the ERROR clear
    wait_irq(1'b1, 2000, name);
    reg_read(REG_ERROR, value);
    if (value != ERROR_ROW_ENDS) begin
      fail($sformatf("%s: ERROR reads %h, expected %h", name, value, ERROR_ROW_ENDS));
    end
    reg_read(REG_IRQ_STATUS, value);
    if (!value[1]) begin
      fail($sformatf("%s: IRQ_STATUS reads %h, ERROR not set", name, value));
    end
    check_row_fault_held({name, ", ERROR pending"});
    reg_write(REG_ERROR, ERROR_ROW_ENDS);
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    check_register(REG_ERROR, 0, 32'hFFFFFFFF, {name, ": ERROR after clear"});
    check_register(REG_IRQ_STATUS, 0, IRQ_ERROR, {name, ": IRQ_STATUS after clear"});
    wait_irq(1'b0, 20, {name, ", ERROR cleared"});
    check_row_fault_held({name, ", ERROR cleared"});

    // recovery by a core reset
    wait_negedge();
    rst_n = 1'b0;
    wait_cycles(8);
    wait_negedge();
    source_keep_offered();
    rst_n = 1'b1;
    wait_cycles(10);
    row_fault_sent = 1'b0;
    check_register(REG_STATUS, 0, STATUS_ROW_FAULT, {name, ": STATUS after a core reset"});
    sink_pause = 1'b0;
    stream_resync(name);
    reg_write(REG_IRQ_STATUS, IRQ_ABORT);
    good_job();
    finish_case(0, 0, {name, ", then a good job"});
  endtask

  task automatic test_malformed();
    logic [31:0]  value;
    int           flips;
    bit           seen_set;
    watchdog_cycles = 60000;
    reg_write(REG_IRQ_ENABLE, IRQ_ERROR);

    // header fields out of range, each followed at once by a good job
    bad_job(2, 64, 2);
    job.build_header(33, 64, 2);
    packet_push(0, 0);
    good_job();
    finish_case(ERROR_HEADER, 0, "G = 33");
    wait_irq(1'b0, 20, "ERROR cleared");

    bad_job(2, 64, 2);
    job.build_header(2, 0, 2);
    packet_push(0, 0);
    good_job();
    finish_case(ERROR_HEADER, 0, "N = 0");

    bad_job(2, 64, 2);
    job.build_header(2, 2049, 2);
    packet_push(0, 0);
    good_job();
    finish_case(ERROR_HEADER, 0, "N = 2049");

    bad_job(2, 64, 2);
    job.build_header(2, 64, 0);
    packet_push(0, 0);
    good_job();
    finish_case(ERROR_HEADER, 0, "V = 0");

    // a bad header followed by its groups and vectors, whose inner beats
    // look like job headers: all discarded until the next job header
    bad_job(2, 64, 2);
    job.build_header(40, 64, 2);
    packet_push(0, 0);
    for (int g = 0; g < 2; g++) begin
      job.build_group(g);
      for (int k = 1; k < job.packet_data.size(); k++) begin
        job.packet_data[k][3:0] = 4'd1;
      end
      packet_push(0, 0);
    end
    push_stale_vector(2);
    good_job();
    finish_case(ERROR_HEADER, ERROR_TYPE, "bad header with its packets");

    // group table of the wrong length
    bad_job(3, 64, 2);
    job.build_header(3, 64, 2);
    job.packet_last[2] = 1'b1;
    void'(job.packet_data.pop_back());
    void'(job.packet_last.pop_back());
    packet_push(0, 0);
    good_job();
    finish_case(ERROR_TABLE_LENGTH, ERROR_TYPE, "table tlast early");

    bad_job(3, 64, 2);
    job.build_header(3, 64, 2);
    job.packet_last[3] = 1'b0;
    job.packet_add(256'h0);
    job.packet_last[4] = 1'b1;
    packet_push(0, 0);
    good_job();
    finish_case(ERROR_TABLE_LENGTH, ERROR_TYPE, "table tlast late");

    // groups that fit no tile
    bad_job(3, 64, 2);
    job.build_header(3, 64, 2);
    job.packet_data[2][23:16] = 8'd0;
    packet_push(0, 0);
    good_job();
    finish_case(ERROR_FIT, ERROR_TYPE, "word count 0");

    bad_job(3, 64, 2);
    job.build_header(3, 64, 2);
    job.packet_data[1][7:0] = 8'd200;
    job.packet_data[1][15:8] = 8'd57;
    packet_push(0, 0);
    good_job();
    finish_case(ERROR_FIT, ERROR_TYPE, "257 words in one SRAM");

    // group packets with a wrong index, a wrong type, a wrong length; the
    // rest of the job follows and is discarded
    for (int bad = 0; bad < 4; bad++) begin
      bad_job(3, 64, 2);
      job.build_header(3, 64, 2);
      packet_push(0, 0);
      for (int g = 0; g < 3; g++) begin
        job.build_group(g);
        if (g == 1) begin
          case (bad)
            0: job.packet_data[0][13:8] = 6'd2;
            1: job.packet_data[0][3:0] = 4'd3;
            2: begin
              void'(job.packet_data.pop_back());
              void'(job.packet_last.pop_back());
              job.packet_last[job.packet_last.size() - 1] = 1'b1;
            end
            default: begin
              job.packet_last[job.packet_last.size() - 1] = 1'b0;
              job.packet_add(256'h1);
              job.packet_last[job.packet_last.size() - 1] = 1'b1;
            end
          endcase
        end
        packet_push(0, 0);
      end
      for (int v = 0; v < 2; v++) begin
        job.build_vector(v);
        packet_push(0, 0);
      end
      good_job();
      finish_case(bad < 2 ? ERROR_GROUP_HEADER : ERROR_GROUP_LENGTH, ERROR_TYPE,
                  $sformatf("group packet fault %0d", bad));
    end

    // vector faults are flagged only; the job completes with what arrived
    job_new(2, 100, 6);
    job.rows_random(40);
    job_send_load();
    for (int v = 0; v < 6; v++) begin
      job.build_vector(v);
      case (v)
        1: job.packet_data[0][31:16] = 16'd5;
        2: job.packet_data[0][3:0] = 4'd1;
        3: begin
          void'(job.packet_data.pop_back());
          void'(job.packet_last.pop_back());
          job.packet_last[job.packet_last.size() - 1] = 1'b1;
          job.truncate(v, 3);
        end
        4: begin
          job.packet_last[job.packet_last.size() - 1] = 1'b0;
          job.packet_add({8{32'h01010101}});
          job.packet_add({8{32'h7F7F7F7F}});
          job.packet_last[job.packet_last.size() - 1] = 1'b1;
        end
        default: ;
      endcase
      packet_push(0, 0);
    end
    job_expect();
    good_job();
    finish_case(ERROR_VECTOR_HEADER | ERROR_VECTOR_LENGTH, 0, "vector faults");

    // packets that are not a job header where a job must start
    source_push(256'h0, 1'b1, 0);
    source_push(256'h9, 1'b0, 0);
    source_push(256'h1, 1'b0, 0);
    source_push(256'h1, 1'b1, 0);
    push_stale_vector(1);
    good_job();
    finish_case(ERROR_TYPE, 0, "unknown packet types");

    // a W1C of ERROR racing the hardware set of the same bit: a set in the
    // cycle of the clear, or later, must survive
    flips = 0;
    seen_set = 1'b0;
    for (int offset = -8; offset < 16; offset++) begin
      fork
        begin
          wait_cycles(offset < 0 ? -offset : 0);
          reg_write(REG_ERROR, ERROR_TYPE);
        end
        begin
          wait_cycles(offset > 0 ? offset : 0);
          source_push(256'h6, 1'b1, 0);
        end
      join
      wait_source_empty(100);
      wait_cycles(30);
      reg_read(REG_ERROR, value);
      if (value[7] != seen_set) begin
        flips++;
      end
      seen_set = value[7];
      reg_write(REG_ERROR, 32'hFF);
      reg_write(REG_IRQ_STATUS, 32'hF);
    end
    $display("malformed: W1C race outcome changed %0d times over 24 offsets", flips);
    if (!seen_set) begin
      fail("ERROR.TYPE set after its W1C was lost");
    end
    if (flips > 1) begin
      fail("W1C race outcome is not monotonic in the offset");
    end
    good_job();
    finish_case(0, 0, "after the race");

    // group packets with wrong row ends, each cleared by a core reset
    for (int kind = 0; kind < 3; kind++) begin
      row_fault_case(kind);
    end
    check_idle_stream("malformed");
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    watchdog_cycles = 60000;

    // even lanes: one nonzero at column 0, odd lanes far behind
    job_new(12, 384, 6);
    for (int r = 0; r < 12 * LANES; r++) begin
      if (r % 2 == 0) begin
        job.row_single(r, 0);
      end else begin
        job.row_random(r, 55);
      end
    end
    source_gap_percent = 40;
    job_send();

    // no sink for thousands of cycles once results are waiting
    wait (m_axis_tvalid);
    sink_pause = 1'b1;
    wait_cycles(3000);
    sink_pause = 1'b0;
    sink_ready_percent = 30;
    wait_cycles(1500);
    sink_pause = 1'b1;
    wait_cycles(2000);
    sink_pause = 1'b0;
    sink_ready_percent = 100;
    wait_jobs(40000);

    // the other way round, with long stream gaps
    job_new(6, 160, 5);
    for (int r = 0; r < 6 * LANES; r++) begin
      if (r % 4 == 1) begin
        job.row_random(r, 80);
      end else begin
        job.row_single(r, r % 3);
      end
    end
    source_gap_percent = 70;
    sink_ready_percent = 10;
    job_send();
    wait_jobs(40000);
    source_gap_percent = 0;
    sink_ready_percent = 100;

    // Every tile, short rows that end by column 231, lane 0 dense over
    // columns 224 to 231, and a slow source. Each window then waits on
    // lane 0 at the end of a vector while the next vector is written, and
    // takes that vector's first blocks partly from the write and partly
    // from the buffer.
    job_new(8, 256, 41);
    job.rows_random(5);
    for (int r = 0; r < 8 * LANES; r++) begin
      for (int c = 224; c < 256; c++) begin
        job.weight[r * 256 + c] = (r % LANES == 0 && c < 232) ? job.random_weight() : 8'sd0;
      end
    end
    source_gap_percent = 75;
    job_send();
    wait_jobs(40000);
    source_gap_percent = 0;
    check_register(REG_JOBS_DONE, 3, 32'hFFFFFFFF, "JOBS_DONE after the back-pressure jobs");
    check_idle_stream("backpressure");
  endtask

  // ==========================================================================
  // Test: mbist
  // ==========================================================================

  task automatic test_mbist();
    logic [31:0] value;
    bit          running_seen;
    longint      start;
    longint      done_cycle;
    int          abort_cycles[4] = '{1000, 1001, 500, 501};
    watchdog_cycles = 120000;
    reg_write(REG_IRQ_ENABLE, IRQ_BIST_DONE);
    small_job(2, 64, 2, 30);
    wait_jobs(5000);
    wait_cycles(20);

    // Runs ended early, in March element 2 (r1, w0) and element 1 (r0, w1)
    // and on both operations of each, report no result and no failure, and
    // neither does the run that follows each of them
    foreach (abort_cycles[i]) begin
      wait_negedge();
      mbist_en = 1'b1;
      repeat (abort_cycles[i]) begin
        @(posedge clk);
        if (mbist_done || mbist_fail) begin
          fail($sformatf("mbist_done %0d, mbist_fail %0d during a run", mbist_done, mbist_fail));
        end
      end
      wait_negedge();
      mbist_en = 1'b0;
      repeat (20) begin
        @(posedge clk);
        if (mbist_done || mbist_fail) begin
          fail($sformatf("mbist_done %0d, mbist_fail %0d after a run ended at cycle %0d", mbist_done,
                         mbist_fail, abort_cycles[i]));
        end
      end
      check_register(REG_STATUS, 0, 32'h00070000, "STATUS after an ended run");
      check_register(REG_BIST_FAIL_LO, 0, 32'hFFFFFFFF, "BIST_FAIL_LO after an ended run");
      check_register(REG_BIST_FAIL_HI, 0, 32'hFFFFFFFF, "BIST_FAIL_HI after an ended run");
      check_register(REG_IRQ_STATUS, 0, IRQ_BIST_DONE, "IRQ_STATUS after an ended run");
    end

    wait_negedge();
    mbist_en = 1'b1;
    running_seen = 1'b0;
    start = cycle;
    done_cycle = -1;
    fork
      begin
        wait (mbist_done);
        done_cycle = cycle;
      end
    join_none
    while (!mbist_done) begin
      reg_read(REG_STATUS, value);
      if (value[16]) begin
        running_seen = 1'b1;
      end
      if (mbist_fail) begin
        fail("mbist_fail during the run");
      end
      if (cycle - start > 100000) begin
        fail("mbist_done never rose");
        break;
      end
    end
    wait_cycles(1);
    $display("mbist: done after %0d cycles", done_cycle - start);
    if (done_cycle - start < 2560 || done_cycle - start > 3000) begin
      fail($sformatf("mbist_done rose %0d cycles after mbist_en, not within 2,560 to 3,000", done_cycle - start));
    end
    if (!running_seen) begin
      fail("STATUS never showed BIST running");
    end
    wait_cycles(10);
    if (mbist_fail) begin
      fail("mbist_fail after the run");
    end
    check_register(REG_STATUS, 32'h00020000, 32'h00070000, "STATUS after BIST");
    check_register(REG_BIST_FAIL_LO, 0, 32'hFFFFFFFF, "BIST_FAIL_LO");
    check_register(REG_BIST_FAIL_HI, 0, 32'hFFFFFFFF, "BIST_FAIL_HI");
    wait_irq(1'b1, 100, "BIST_DONE");
    check_register(REG_IRQ_STATUS, IRQ_BIST_DONE | IRQ_DONE, 32'hFFFFFFFF, "IRQ_STATUS after BIST");
    wait_negedge();
    mbist_en = 1'b0;
    wait_cycles(20);

    // function again after the March test overwrote every SRAM
    small_job(3, 100, 2, 30);
    wait_jobs(5000);
    check_idle_stream("mbist");
  endtask

  // ==========================================================================
  // Test: mbist_fault
  // ==========================================================================

  // Stuck cells of the faulted run, in SRAM order of the fail map (weight 0
  // to 3, then activation 0 and 1). Every tile has a stuck-at-0, which only
  // the r1 reads of March elements 2 and 4 find, so a tile that loses its
  // read operations misses it. Tiles 0, 2, 4 and 6 also have a stuck-at-1,
  // found by the r0 reads. The cells lie at both ends and in the middle of
  // the address range and of the word, and no two tiles fail the same set
  // of SRAMs, so a swap of tiles or SRAMs in the fail map shows.
  typedef struct {
    int tile;
    int sram;
    int address;
    int position;
    bit value;
  } stuck_cell_t;

  stuck_cell_t stuck_cells[12] = '{
    '{0, 0,   0,  0, 1'b0},
    '{0, 5, 255, 63, 1'b1},
    '{1, 1, 128, 31, 1'b0},
    '{2, 2, 255,  0, 1'b0},
    '{2, 0,   7, 40, 1'b1},
    '{3, 3,   1, 63, 1'b0},
    '{4, 4, 200, 17, 1'b0},
    '{4, 3,   0,  5, 1'b1},
    '{5, 5,  77, 50, 1'b0},
    '{6, 1, 254,  2, 1'b0},
    '{6, 4,  99, 62, 1'b1},
    '{7, 4,   3,  9, 1'b0}
  };

  string sram_names[6] = '{"u_wsram_0", "u_wsram_1", "u_wsram_2", "u_wsram_3", "u_asram_0", "u_asram_1"};

  // Plants a stuck cell and sets its bit in the expected fail map
  task automatic plant_cell(input stuck_cell_t stuck, inout logic [47:0] expected);
    int found;
    found = fakeram_fault::plant($sformatf("gen_tile[%0d].u_tile.%s.u_macro", stuck.tile, sram_names[stuck.sram]),
                                 stuck.address, stuck.position, stuck.value);
    if (found != 1) begin
      fail($sformatf("stuck cell in tile %0d SRAM %0d names %0d SRAMs, not one", stuck.tile, stuck.sram, found));
    end
    expected[6 * stuck.tile + stuck.sram] = 1'b1;
  endtask

  // Waits for mbist_done of a run that started at the given cycle, and
  // checks its length and that STATUS showed it running
  task automatic mbist_wait(input longint start, input string name);
    logic [31:0] value;
    bit          running_seen;
    longint      done_cycle;
    running_seen = 1'b0;
    done_cycle = -1;
    fork
      begin
        wait (mbist_done);
        done_cycle = cycle;
      end
    join_none
    while (!mbist_done) begin
      reg_read(REG_STATUS, value);
      if (value[16]) begin
        running_seen = 1'b1;
      end
      if (cycle - start > 4000) begin
        fail($sformatf("%s: mbist_done never rose", name));
        return;
      end
    end
    wait_cycles(1);
    $display("%s: done after %0d cycles", name, done_cycle - start);
    if (done_cycle - start < 2560 || done_cycle - start > 3000) begin
      fail($sformatf("%s: mbist_done rose %0d cycles after mbist_en, not within 2,560 to 3,000", name,
                     done_cycle - start));
    end
    if (!running_seen) begin
      fail($sformatf("%s: STATUS never showed BIST running", name));
    end
  endtask

  task automatic check_fail_map(input logic [47:0] expected, input string name);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_BIST_FAIL_LO, low);
    reg_read(REG_BIST_FAIL_HI, high);
    $display("%s: BIST_FAIL_LO %h, BIST_FAIL_HI %h, expected %h and %h", name, low, high, {8'd0, expected[23:0]},
             {8'd0, expected[47:24]});
    if (low != {8'd0, expected[23:0]} || high != {8'd0, expected[47:24]}) begin
      fail($sformatf("%s: BIST_FAIL_LO %h, BIST_FAIL_HI %h, expected %h and %h", name, low, high,
                     {8'd0, expected[23:0]}, {8'd0, expected[47:24]}));
    end
  endtask

  task automatic test_mbist_fault();
    logic [47:0] expected;
    longint      start;
    watchdog_cycles = cycle + 20000;

    // A core reset first, so that the run starts from a known state
    restart_core();
    reg_write(REG_IRQ_ENABLE, IRQ_BIST_DONE);
    expected = '0;
    foreach (stuck_cells[i]) begin
      plant_cell(stuck_cells[i], expected);
    end

    // faulted run
    wait_negedge();
    mbist_en = 1'b1;
    start = cycle;
    mbist_wait(start, "mbist_fault");
    wait_cycles(10);
    if (!mbist_fail) begin
      fail("mbist_fail low after the faulted run");
    end
    check_register(REG_STATUS, 32'h00060000, 32'h00070000, "STATUS after the faulted run");
    check_fail_map(expected, "mbist_fault");
    wait_irq(1'b1, 100, "BIST_DONE");
    check_register(REG_IRQ_STATUS, IRQ_BIST_DONE, 32'hFFFFFFFF, "IRQ_STATUS after the faulted run");

    // result held after mbist_en falls
    wait_negedge();
    mbist_en = 1'b0;
    wait_cycles(20);
    if (!mbist_done || !mbist_fail) begin
      fail($sformatf("mbist_done %0d, mbist_fail %0d after mbist_en fell", mbist_done, mbist_fail));
    end
    check_register(REG_STATUS, 32'h00060000, 32'h00070000, "STATUS after mbist_en fell");
    check_fail_map(expected, "mbist_fault, mbist_en low");
    fakeram_fault::clear();
    check_idle_stream("mbist_fault");
  endtask

  // ==========================================================================
  // Test: mbist_repeat
  // ==========================================================================

  // A faulted run to its end, then a clean run with no other work between.
  // The second run must start, clear the first one's result and report no
  // failure. s_axis_tready must stay low during both runs, from four cycles
  // after mbist_en rises, which allows for the synchronizer.
  task automatic test_mbist_repeat();
    logic [47:0] expected;
    longint      start;
    bit          ready_seen;
    bit          sampling;
    watchdog_cycles = cycle + 20000;
    reg_write(REG_IRQ_STATUS, 32'hF);
    expected = '0;
    plant_cell(stuck_cells[1], expected);
    plant_cell(stuck_cells[8], expected);

    ready_seen = 1'b0;
    sampling = 1'b0;
    fork
      forever begin
        @(posedge clk);
        if (sampling && s_axis_tready && !ready_seen) begin
          ready_seen = 1'b1;
          fail($sformatf("s_axis_tready high %0d cycles after mbist_en rose", cycle - start));
        end
      end
    join_none

    // faulted run
    wait_negedge();
    mbist_en = 1'b1;
    start = cycle;
    wait_cycles(4);
    sampling = 1'b1;

    // Chained after another MBIST test, the previous run's mbist_done stays
    // high until the start of this one clears it
    while (mbist_done && cycle - start < 100) begin
      @(posedge clk);
    end
    if (mbist_done) begin
      fail("mbist_done of the previous run still high 100 cycles into the faulted run");
    end
    mbist_wait(start, "mbist_repeat, faulted run");
    sampling = 1'b0;
    wait_cycles(10);
    check_fail_map(expected, "mbist_repeat, faulted run");
    wait_negedge();
    mbist_en = 1'b0;
    wait_cycles(20);

    // clean run
    fakeram_fault::clear();
    wait_negedge();
    mbist_en = 1'b1;
    start = cycle;
    wait_cycles(4);
    sampling = 1'b1;
    wait_cycles(96);
    if (mbist_done || mbist_fail) begin
      fail($sformatf("mbist_done %0d, mbist_fail %0d 100 cycles into the clean run", mbist_done, mbist_fail));
    end
    check_fail_map('0, "mbist_repeat, 100 cycles into the clean run");
    mbist_wait(start, "mbist_repeat, clean run");
    sampling = 1'b0;
    wait_cycles(10);
    if (mbist_fail) begin
      fail("mbist_fail high after the clean run");
    end
    check_register(REG_STATUS, 32'h00020000, 32'h00070000, "STATUS after the clean run");
    check_fail_map('0, "mbist_repeat, clean run");
    wait_negedge();
    mbist_en = 1'b0;
    wait_cycles(20);

    mbist_across_core_reset();
    check_idle_stream("mbist_repeat");
  endtask

  // A clean run with a 5-cycle core reset 500 cycles in and mbist_en high
  // throughout. The run starts again as the core leaves reset and must pass.
  // A closing beat waits on the stream, and s_axis_tready stays low from
  // edge 4 after mbist_en rises, which allows for its synchronizer, until
  // mbist_en falls. The beat then resynchronizes the parser.
  task automatic mbist_across_core_reset();
    longint start;
    int     edges;
    bit     watching;
    bit     reported;
    string  name;
    name = "mbist_repeat, run across a core reset";
    reg_write(REG_IRQ_STATUS, 32'hF);
    watching = 1'b1;
    reported = 1'b0;
    wait_negedge();
    mbist_en = 1'b1;
    start = cycle;
    fork
      begin
        edges = 0;
        while (watching) begin
          @(posedge clk);
          edges++;
          if (edges >= 4 && mbist_en && s_axis_tready && !reported) begin
            reported = 1'b1;
            if (core_reset_rise > 0.0 && rst_n && cycle > start + 500) begin
              fail($sformatf("s_axis_tready high at edge %0d after rst_n rose, mbist_en high throughout%s",
                             int'(($realtime - core_reset_rise) / period_ns + 0.5),
                             s_axis_tvalid ? ", beat taken" : ""));
            end else begin
              fail($sformatf("s_axis_tready high at edge %0d after mbist_en rose", edges));
            end
          end
        end
      end
    join_none
    wait_cycles(4);
    source_push(256'h0, 1'b1, 0);

    // core reset 500 cycles into the run
    wait_cycles(496);
    if (mbist_done) begin
      fail($sformatf("%s: mbist_done high 500 cycles into the run", name));
    end
    wait_negedge();
    rst_n = 1'b0;
    wait_cycles(5);
    wait_negedge();
    rst_n = 1'b1;
    mbist_wait(cycle, name);
    wait_cycles(10);
    if (mbist_fail) begin
      fail($sformatf("%s: mbist_fail high after the run", name));
    end
    check_register(REG_STATUS, 32'h00020000, 32'h00070000, {name, ": STATUS"});
    check_fail_map('0, name);
    check_register(REG_IRQ_STATUS, IRQ_ABORT | IRQ_BIST_DONE, 32'hFFFFFFFF, {name, ": IRQ_STATUS"});
    wait_negedge();
    mbist_en = 1'b0;
    watching = 1'b0;

    // the closing beat, then a job
    wait_source_empty(200);
    wait_cycles(30);
    check_register(REG_ERROR, 0, 32'hFFFFFFFF, {name, ": ERROR after the closing beat"});
    reg_write(REG_IRQ_STATUS, 32'hF);
    small_job(1, 32, 1, 50);
    wait_jobs(3000);
  endtask

  // ==========================================================================
  // Test: reset_short
  // ==========================================================================

  // After a fault the next width starts from a long core reset, with only
  // the beat on the pins left in the source and a closing beat behind it
  task automatic restart_core();
    wait_negedge();
    rst_n = 1'b0;
    wait_cycles(8);
    wait_negedge();
    scoreboard_abort();
    source_keep_offered();
    rst_n = 1'b1;
    source_push(256'h0, 1'b1, 0);
    wait_source_empty(200);
    wait_cycles(30);
    reg_write(REG_ERROR, 32'hFFFFFFFF);
    reg_write(REG_IRQ_STATUS, 32'hF);
  endtask

  // A core reset of the given width in core cycles, while results stream
  // out and a vector packet streams in. Edges count from the fall of
  // rst_n. The sink takes every beat, and the scoreboard drops the aborted
  // job just after edge 4, the last edge at which a beat of it may be
  // taken, so any later beat of it is a stray.
  task automatic reset_in_results(input int width);
    logic [31:0] jobs_done;
    int          errors;
    bit          ready_seen;
    bit          valid_seen;
    longint      beats;
    longint      start;

    errors = error_count;
    reg_read(REG_JOBS_DONE, jobs_done);
    job_new(4, 256, 14);
    job.rows_random(40);
    job_send();

    // The reset falls after an edge that took a stream beat and the second
    // beat of a result packet. Vector beats are taken one in four cycles,
    // so s_axis_tready would be high again after edge 3, where it must
    // already be low.
    start = cycle;
    beats = source_beats;
    forever begin
      wait_negedge();
      if (packet_count == 2 && source_beats != beats && source_inside_packet) begin
        break;
      end
      beats = source_beats;
      if (cycle - start > 20000) begin
        fail("never saw a stream beat taken with a result packet half out");
        break;
      end
    end

    // reset, then 40 cycles with no job
    ready_seen = 1'b0;
    valid_seen = 1'b0;
    rst_n = 1'b0;
    for (int edges = 1; edges <= width + 40; edges++) begin
      wait_negedge();
      if (edges == width) begin
        rst_n = 1'b1;
        source_keep_packets(1);
      end
      if (edges == 4) begin
        scoreboard_abort();
      end
      if (edges >= 3 && edges <= width + 3 && s_axis_tready && !ready_seen) begin
        ready_seen = 1'b1;
        fail($sformatf("s_axis_tready high after edge %0d of a %0d-cycle core reset", edges, width));
      end
      if (edges >= 4 && m_axis_tvalid && !valid_seen) begin
        valid_seen = 1'b1;
        fail($sformatf("m_axis_tvalid high after edge %0d of a %0d-cycle core reset, with no job since",
                       edges, width));
      end
    end

    // next job, then an idle stream
    job_new(3, 100, 4);
    job.rows_random(30);
    job_send();
    wait_jobs(5000);
    beats = result_beats;
    valid_seen = 1'b0;
    repeat (100) begin
      wait_negedge();
      if (m_axis_tvalid && !valid_seen) begin
        valid_seen = 1'b1;
        fail($sformatf("m_axis_tvalid high after the job that followed a %0d-cycle core reset", width));
      end
    end
    if (result_beats != beats) begin
      fail($sformatf("%0d result beats after the job that followed a %0d-cycle core reset", result_beats - beats,
                     width));
    end

    if (jobs_open()) begin
      restart_core();
    end else begin
      check_register(REG_IRQ_STATUS, IRQ_ABORT | IRQ_DONE, 32'hFFFFFFFF,
                     $sformatf("IRQ_STATUS after a %0d-cycle core reset and a job", width));
      check_register(REG_ERROR, 0, 32'hFFFFFFFF, $sformatf("ERROR after a %0d-cycle core reset", width));
      check_register(REG_JOBS_DONE, jobs_done + 1, 32'hFFFFFFFF,
                     $sformatf("JOBS_DONE after a %0d-cycle core reset and a job", width));
      check_register(REG_STATUS, 32'h0000FF00, 32'h0000FF03,
                     $sformatf("STATUS after a %0d-cycle core reset and a job", width));
      reg_write(REG_IRQ_STATUS, IRQ_ABORT | IRQ_DONE);
    end
    check_idle_stream($sformatf("%0d-cycle core reset", width));
    $display("reset_short: %0d-cycle core reset, %0d errors", width, error_count - errors);
  endtask

  task automatic test_reset_short();
    watchdog_cycles = 80000;
    reg_write(REG_SCRATCH, 32'h0BADCAFE);
    reg_write(REG_IRQ_STATUS, 32'hF);
    for (int width = 1; width <= 8; width++) begin
      reset_in_results(width);
    end
    check_register(REG_SCRATCH, 32'h0BADCAFE, 32'hFFFFFFFF, "SCRATCH after the core resets");
  endtask

  // ==========================================================================
  // Test: idle_plan
  // ==========================================================================

  // A job, the array idle for the given time, then a job of one group.
  // Every tile has drained, so none has work left and the plan puts the
  // group on tile 0. The sink holds the results back, so the tile still
  // owes them while STATUS shows where the group went.
  task automatic plan_after_idle(input int groups, input int idle_cycles);
    logic [31:0] value;
    logic [31:0] steals;
    longint      work[8];
    int          tile_of[MAX_GROUPS];
    logic [7:0]  mask;
    bit          busy_seen;
    real         start;
    longint      wait_start;

    job_new(groups, 128, 3);
    job.rows_random(30);
    job_send();
    wait_jobs(20000);
    wait_cycles(10);

    // idle array
    busy_seen = 1'b0;
    start = $realtime;
    while ($realtime < start + real'(idle_cycles) * period_ns) begin
      reg_read(REG_STATUS, value);
      if ((value[15:0] != 16'hFF00 || m_axis_tvalid || s_axis_tvalid) && !busy_seen) begin
        busy_seen = 1'b1;
        fail($sformatf("STATUS %h or stream traffic while idle after a %0d-group job", value, groups));
      end
    end

    // one group, planned with no work left anywhere
    for (int t = 0; t < 8; t++) begin
      work[t] = 0;
    end
    job_new(1, 64, 6);
    job.rows_random(30);
    job_encode();
    plan_job(job, work, tile_of);
    mask = 8'd0;
    mask[tile_of[0]] = 1'b1;
    reg_read(REG_STEALS, steals);
    sink_pause = 1'b1;
    job_send();
    wait_start = cycle;
    while (!m_axis_tvalid && cycle - wait_start < 5000) begin
      @(posedge clk);
    end
    if (!m_axis_tvalid) begin
      fail($sformatf("no result of a one-group job after %0d idle cycles", idle_cycles));
    end
    wait_cycles(20);
    reg_read(REG_STATUS, value);
    $display("idle_plan: one group after a %0d-group job and %0d idle cycles, tiles not drained %b, planned %b",
             groups, idle_cycles, ~value[15:8], mask);
    if (value[15:8] != ~mask) begin
      fail($sformatf("one group after a %0d-group job and %0d idle cycles: tiles not drained %b, planned %b",
                     groups, idle_cycles, ~value[15:8], mask));
    end
    sink_pause = 1'b0;
    wait_jobs(5000);
    check_register(REG_STEALS, steals, 32'hFFFFFFFF, "STEALS after a job on an idle array");
  endtask

  task automatic test_idle_plan();
    logic [31:0] jobs_before;
    watchdog_cycles = 40000;
    reg_read(REG_JOBS_DONE, jobs_before);
    plan_after_idle(1, 200);
    plan_after_idle(5, 400);
    plan_after_idle(16, 600);
    check_register(REG_JOBS_DONE, jobs_before + 6, 32'hFFFFFFFF, "JOBS_DONE after the idle jobs");
    check_register(REG_ERROR, 0, 32'hFFFFFFFF, "ERROR after the idle jobs");
    check_idle_stream("idle_plan");
  endtask

  // ==========================================================================
  // Test: scan_clock
  // ==========================================================================

  // Under test_mode both clock multiplexers pass scan_clk, so clk_reg_out
  // follows it with the same polarity and the core takes scan_clk's rising
  // edges. A core reset shows the core's edges at the pins: s_axis_tready
  // falls after edge 3, here the third scan_clk rise. The scan_clk edges
  // clock the core with scan_en low, which is no defined mode, so both
  // domains are reset afterwards as at power-on.
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int  SCAN_CYCLES    = 4;

  // Phase 0 is the low phase before the first rise, phase 2k - 1 the high
  // phase after rise k. rst_n falls in phase 0.
  localparam int  SCAN_READY_LOW_PHASE = 5;

  bit scan_clock_counting = 1'b0;
  int scan_clock_edges = 0;

  always @(posedge clk_reg_out) begin
    if (scan_clock_counting) begin
      scan_clock_edges++;
    end
  end

  task automatic test_scan_clock();
    int    wrong;
    string first_wrong;
    string ready_seen;
    string ready_expected;

    // test mode on an idle array
    wait_negedge();
    test_mode = 1'b1;
    #(period_ns / 4.0);

    // scan_clk low, then whole periods, checked in the middle of each phase
    wrong = 0;
    first_wrong = "";
    ready_seen = "";
    ready_expected = "";
    scan_clock_edges = 0;
    scan_clock_counting = 1'b1;
    for (int phase = 0; phase <= 2 * SCAN_CYCLES; phase++) begin
      if (phase > 0) begin
        scan_clk = ~scan_clk;
      end
      #(SCAN_PERIOD_NS / 4.0);
      if (clk_reg_out !== scan_clk) begin
        if (wrong == 0) begin
          first_wrong = $sformatf("clk_reg_out %b in the middle of scan_clk phase %0d (scan_clk %b)", clk_reg_out,
                                  phase, scan_clk);
        end
        wrong++;
      end
      ready_seen = {ready_seen, $sformatf("%b", s_axis_tready)};
      ready_expected = {ready_expected, phase < SCAN_READY_LOW_PHASE ? "1" : "0"};
      if (phase == 0) begin
        rst_n = 1'b0;
      end
      #(SCAN_PERIOD_NS / 4.0);
    end
    scan_clock_counting = 1'b0;
    if (wrong > 0) begin
      fail($sformatf("test_mode: %s, %0d of %0d phases differ from scan_clk", first_wrong, wrong,
                     2 * SCAN_CYCLES + 1));
    end
    if (scan_clock_edges != SCAN_CYCLES) begin
      fail($sformatf("test_mode: clk_reg_out rose %0d times in %0d scan_clk periods", scan_clock_edges,
                     SCAN_CYCLES));
    end
    if (ready_seen != ready_expected) begin
      fail($sformatf("test_mode: s_axis_tready %s in scan_clk phases 0 to %0d after rst_n fell, expected %s",
                     ready_seen, 2 * SCAN_CYCLES, ready_expected));
    end
    $display("scan_clock: %0d scan_clk periods of %0.1f ns, %0d phases wrong, %0d clk_reg_out edges, tready %s",
             SCAN_CYCLES, SCAN_PERIOD_NS, wrong, scan_clock_edges, ready_seen);

    // back to func, scan_clk stopped low, core still in reset
    wait_negedge();
    test_mode = 1'b0;

    // both domains restart
    power_on();
    check_defaults("after test mode");
    stream_resync("test mode");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int    seed;
    int    from;
    string tests[$];
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      data_state = data_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
      flow_state = flow_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    end
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    power_on();
    if (test_name != "smoke") begin
      stream_resync("power-on");
    end

    // A run may chain tests (+test=mbist,mbist_fault), which keeps the
    // sign-off bench within its limit of twelve runs
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (tests[n]) begin
      case (tests[n])
        "smoke":        test_smoke();
        "workload":     run_case("benchmark");
        "virus":        run_case("virus");
        "idle":         begin
                          test_idle();
                          test_scan_clock();
                          test_idle_plan();
                        end
        "core_reset":   begin
                          test_core_reset();
                          test_reset_short();
                        end
        "reg_reset":    test_reg_reset();
        "both_reset":   test_both_reset();
        "steal":        test_steal();
        "groups":       test_groups();
        "malformed":    test_malformed();
        "backpressure": test_backpressure();
        "mbist":        test_mbist();
        "mbist_fault":  test_mbist_fault();
        "mbist_repeat": test_mbist_repeat();
        default:        fail({"unknown test ", tests[n]});
      endcase
    end
    wait_cycles(50);
    if (jobs_open()) begin
      fail("jobs still open at the end");
    end
    if (packet_count != 0) begin
      fail("a result packet open at the end");
    end
    $display("%s: %0d result beats, %0d stream beats, %0d cycles", test_name, result_beats, source_beats, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
