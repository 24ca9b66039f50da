// ============================================================================
// stream_parser.sv  Stream-in packet parser and load beat source
// ============================================================================

module stream_parser
  import mac_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Input beat
  input  logic            beat_valid,
  input  logic            beat_last,
  input  logic [255:0]    beat_data,
  output logic            take,
  output logic            take_next,

  // Row scheduler
  output logic            plan_valid,
  output logic [3:0][9:0] plan_words,
  output logic            plan_zero,
  input  logic            plan_done,
  input  logic            plan_fit,
  output logic            align,
  input  logic            aligned,
  output logic            place_valid,
  input  logic            place_done,
  input  logic [2:0]      place_tile,
  input  logic            place_first,
  input  logic [8:0]      head_beats,
  input  logic [3:0][8:0] place_words,
  input  logic [7:0]      job_tiles,
  input  logic            credit_ok,
  input  logic [1:0]      slot_busy,

  // Job events
  output logic            job_begin,
  output logic            job_drop,
  output logic            job_loaded,
  output logic            job_sent,
  output logic            job_tag,
  output logic [15:0]     job_vectors,
  output logic            header_seen,
  output logic            first_vector,
  output logic            vector_start,

  // Load bus
  output logic [7:0]      bus_valid,
  output logic [1:0]      bus_type,
  output logic [255:0]    bus_data,

  // Status
  output logic [8:0]      error,
  output logic            row_fault,
  output logic            loading,
  output logic            active
);

  typedef enum logic [3:0] {
    SYNC_LAST    = 4'd0,
    SYNC_START   = 4'd1,
    IDLE         = 4'd2,
    DISCARD_LAST = 4'd3,
    JOB_WAIT     = 4'd4,
    TABLE        = 4'd5,
    ALIGN        = 4'd6,
    GROUP_HEAD   = 4'd7,
    GROUP_DATA   = 4'd8,
    GROUP_PAD    = 4'd9,
    DROP         = 4'd10,
    VECTOR_HEAD  = 4'd11,
    VECTOR_DATA  = 4'd12,
    VECTOR_PAD   = 4'd13,
    VECTOR_SKIP  = 4'd14
  } state_t;

  // Error bits
  localparam int ERROR_HEADER        = 0;
  localparam int ERROR_FIT           = 1;
  localparam int ERROR_TABLE_LENGTH  = 2;
  localparam int ERROR_GROUP_HEADER  = 3;
  localparam int ERROR_GROUP_LENGTH  = 4;
  localparam int ERROR_VECTOR_HEADER = 5;
  localparam int ERROR_VECTOR_LENGTH = 6;
  localparam int ERROR_TYPE          = 7;
  localparam int ERROR_ROW_ENDS      = 8;

  state_t      state;
  state_t      state_next;
  state_t      drop_target;
  state_t      drop_target_next;
  logic [4:0]  group_last;
  logic [4:0]  group_last_next;
  logic [7:0]  word_last;
  logic [7:0]  word_last_next;
  logic [7:0]  last_keep;
  logic [7:0]  last_keep_next;
  logic [15:0] vectors;
  logic [15:0] vectors_next;
  logic        tag;
  logic        tag_next;
  logic [4:0]  group_count;
  logic [4:0]  group_count_next;
  logic [7:0]  beat_final_index;
  logic [7:0]  beat_final_index_next;
  logic [7:0]  beat_count;
  logic [7:0]  beat_count_next;
  logic [2:0]  target;
  logic [2:0]  target_next;
  logic [15:0] vector_count;
  logic [15:0] vector_count_next;
  logic [7:0]  word;
  logic [7:0]  word_next;
  logic        opened;
  logic        opened_next;
  logic        vector_go;
  logic        row_ends_wrong;
  logic [8:0]  error_next;

  // Beat fields
  logic [3:0]  beat_type;
  logic [6:0]  header_groups;
  logic [11:0] header_length;
  logic [15:0] header_vectors;
  logic        header_bad;
  logic        group_header_bad;
  logic        vector_header_bad;

  assign beat_type      = beat_data[3:0];
  assign header_groups  = beat_data[14:8];
  assign header_length  = beat_data[27:16];
  assign header_vectors = beat_data[47:32];

  assign header_bad = (header_groups == 7'd0) || (header_groups > 7'd32) ||
                      (header_length == 12'd0) || (header_length > 12'd2048) ||
                      (header_vectors == 16'd0);

  assign group_header_bad  = (beat_type != PACKET_GROUP) || (beat_data[13:8] != {1'b0, group_count});
  assign vector_header_bad = (beat_type != PACKET_VECTOR) || (beat_data[31:16] != vector_count);

  // Position flags
  logic table_final;
  logic beat_final;
  logic word_final;
  logic vector_final;
  logic group_final;

  assign table_final  = (group_count == group_last);
  assign group_final  = (group_count == group_last);
  assign beat_final   = (beat_count == beat_final_index);
  assign word_final   = (word == word_last);
  assign vector_final = (vector_count == vectors - 16'd1);

  // Load beat selects
  logic select_descriptor;
  logic select_weight;
  logic select_activation;

  // Packet state machine
  always_comb begin
    state_next            = state;
    drop_target_next      = drop_target;
    group_last_next       = group_last;
    word_last_next        = word_last;
    last_keep_next        = last_keep;
    vectors_next          = vectors;
    tag_next              = tag;
    group_count_next      = group_count;
    beat_final_index_next = beat_final_index;
    beat_count_next       = beat_count;
    target_next           = target;
    vector_count_next     = vector_count;
    word_next             = word;
    opened_next           = opened;
    error_next            = 9'd0;

    take              = 1'b0;
    plan_valid        = 1'b0;
    align             = 1'b0;
    place_valid       = 1'b0;
    job_begin         = 1'b0;
    job_drop          = 1'b0;
    job_loaded        = 1'b0;
    job_sent          = 1'b0;
    header_seen       = 1'b0;
    first_vector      = 1'b0;
    vector_start      = 1'b0;
    bus_valid         = 8'd0;
    bus_type          = LOAD_WEIGHT;
    select_descriptor = 1'b0;
    select_weight     = 1'b0;
    select_activation = 1'b0;

    case (state)
      SYNC_LAST: begin
        if (beat_valid) begin
          take = 1'b1;
          if (beat_last) begin
            state_next = SYNC_START;
          end
        end
      end

      SYNC_START, IDLE: begin
        if (beat_valid) begin
          take = 1'b1;
          if (beat_type == PACKET_JOB) begin
            header_seen = 1'b1;
            if (header_bad) begin
              error_next[ERROR_HEADER] = 1'b1;
              state_next               = beat_last ? SYNC_START : SYNC_LAST;
            end else if (beat_last) begin
              error_next[ERROR_TABLE_LENGTH] = 1'b1;
              state_next                     = SYNC_START;
            end else begin
              group_last_next = header_groups[4:0] - 5'd1;
              word_last_next  = 8'((header_length - 12'd1) >> 3);
              last_keep_next  = (header_length[2:0] == 3'd0) ? 8'hff : 8'((9'd1 << header_length[2:0]) - 9'd1);
              vectors_next    = header_vectors;
              state_next      = JOB_WAIT;
            end
          end else if (state == IDLE) begin
            error_next[ERROR_TYPE] = 1'b1;
            state_next             = beat_last ? IDLE : DISCARD_LAST;
          end else begin
            state_next = beat_last ? SYNC_START : SYNC_LAST;
          end
        end
      end

      DISCARD_LAST: begin
        if (beat_valid) begin
          take = 1'b1;
          if (beat_last) begin
            state_next = IDLE;
          end
        end
      end

      JOB_WAIT: begin
        if (!slot_busy[tag]) begin
          job_begin        = 1'b1;
          group_count_next = 5'd0;
          state_next       = TABLE;
        end
      end

      TABLE: begin
        if (beat_valid) begin
          if (beat_last != table_final) begin
            take                           = 1'b1;
            error_next[ERROR_TABLE_LENGTH] = 1'b1;
            drop_target_next               = beat_last ? SYNC_START : SYNC_LAST;
            state_next                     = DROP;
          end else begin
            plan_valid = 1'b1;
            if (plan_done) begin
              take = 1'b1;
              if (!plan_fit) begin
                error_next[ERROR_FIT] = 1'b1;
                drop_target_next      = beat_last ? SYNC_START : SYNC_LAST;
                state_next            = DROP;
              end else if (table_final) begin
                group_count_next = 5'd0;
                state_next       = ALIGN;
              end else begin
                group_count_next = group_count + 5'd1;
              end
            end
          end
        end
      end

      ALIGN: begin
        align = 1'b1;
        if (aligned) begin
          state_next = GROUP_HEAD;
        end
      end

      GROUP_HEAD: begin
        if (beat_valid) begin
          if (group_header_bad) begin
            take                           = 1'b1;
            error_next[ERROR_GROUP_HEADER] = 1'b1;
            drop_target_next               = beat_last ? SYNC_START : SYNC_LAST;
            state_next                     = DROP;
          end else if (beat_last) begin
            take                           = 1'b1;
            error_next[ERROR_GROUP_LENGTH] = 1'b1;
            drop_target_next               = SYNC_START;
            state_next                     = DROP;
          end else begin
            place_valid = 1'b1;
            if (place_done) begin
              take                  = 1'b1;
              bus_valid             = 8'd1 << place_tile;
              bus_type              = LOAD_GROUP;
              select_descriptor     = 1'b1;
              target_next           = place_tile;
              beat_count_next       = 8'd0;
              beat_final_index_next = 8'(head_beats - 9'd1);
              state_next            = GROUP_DATA;
            end
          end
        end
      end

      GROUP_DATA: begin
        if (beat_valid) begin
          take                       = 1'b1;
          bus_valid                  = 8'd1 << target;
          bus_type                   = LOAD_WEIGHT;
          select_weight              = 1'b1;
          error_next[ERROR_ROW_ENDS] = row_ends_wrong;
          if (beat_last && beat_final) begin
            group_count_next = group_count + 5'd1;
            if (group_final) begin
              job_loaded        = 1'b1;
              vector_count_next = 16'd0;
              state_next        = VECTOR_HEAD;
            end else begin
              state_next = GROUP_HEAD;
            end
          end else if (beat_last) begin
            // Early end: the tile gets zero beats up to the group's length
            // before the discard, so it never sees a group cut short.
            error_next[ERROR_GROUP_LENGTH] = 1'b1;
            beat_count_next                = beat_count + 8'd1;
            drop_target_next               = SYNC_START;
            state_next                     = GROUP_PAD;
          end else if (beat_final) begin
            error_next[ERROR_GROUP_LENGTH] = 1'b1;
            drop_target_next               = SYNC_LAST;
            state_next                     = DROP;
          end else begin
            beat_count_next = beat_count + 8'd1;
          end
        end
      end

      GROUP_PAD: begin
        bus_valid       = 8'd1 << target;
        bus_type        = LOAD_WEIGHT;
        beat_count_next = beat_count + 8'd1;
        if (beat_final) begin
          state_next = DROP;
        end
      end

      DROP: begin
        bus_valid  = job_tiles;
        bus_type   = LOAD_DISCARD;
        job_drop   = 1'b1;
        state_next = drop_target;
      end

      // The header is taken at once, so that the first data beat already
      // waits in the beat register when the last tile returns its credit
      VECTOR_HEAD: begin
        if (beat_valid) begin
          take         = 1'b1;
          first_vector = (vector_count == 16'd0);
          word_next    = 8'd0;
          opened_next  = 1'b0;
          if (vector_header_bad) begin
            error_next[ERROR_VECTOR_HEADER] = 1'b1;
          end
          if (beat_last) begin
            error_next[ERROR_VECTOR_LENGTH] = 1'b1;
            state_next                      = VECTOR_PAD;
          end else begin
            state_next = VECTOR_DATA;
          end
        end
      end

      VECTOR_DATA: begin
        if (beat_valid && vector_go) begin
          bus_valid         = job_tiles;
          bus_type          = LOAD_ACT;
          select_activation = 1'b1;
          vector_start      = !opened;
          opened_next       = 1'b1;
          word_next         = word + 8'd1;
          if (word_final || (word[1:0] == 2'd3)) begin
            take = 1'b1;
            if (word_final) begin
              if (beat_last) begin
                vector_count_next = vector_count + 16'd1;
                if (vector_final) begin
                  job_sent   = 1'b1;
                  tag_next   = !tag;
                  state_next = IDLE;
                end else begin
                  state_next = VECTOR_HEAD;
                end
              end else begin
                error_next[ERROR_VECTOR_LENGTH] = 1'b1;
                state_next                      = VECTOR_SKIP;
              end
            end else if (beat_last) begin
              error_next[ERROR_VECTOR_LENGTH] = 1'b1;
              state_next                      = VECTOR_PAD;
            end
          end
        end
      end

      VECTOR_PAD: begin
        if (vector_go) begin
          bus_valid    = job_tiles;
          bus_type     = LOAD_ACT;
          vector_start = !opened;
          opened_next  = 1'b1;
          word_next    = word + 8'd1;
          if (word_final) begin
            vector_count_next = vector_count + 16'd1;
            if (vector_final) begin
              job_sent   = 1'b1;
              tag_next   = !tag;
              state_next = IDLE;
            end else begin
              state_next = VECTOR_HEAD;
            end
          end
        end
      end

      VECTOR_SKIP: begin
        if (beat_valid) begin
          take = 1'b1;
          if (beat_last) begin
            vector_count_next = vector_count + 16'd1;
            if (vector_final) begin
              job_sent   = 1'b1;
              tag_next   = !tag;
              state_next = IDLE;
            end else begin
              state_next = VECTOR_HEAD;
            end
          end
        end
      end

      default: begin
        state_next = SYNC_LAST;
      end
    endcase
  end

  // A vector's words wait for every masked tile to hold a free buffer
  assign vector_go = opened || credit_ok;

  // Ready prediction
  always_comb begin
    case (state_next)
      SYNC_LAST, SYNC_START, IDLE, DISCARD_LAST, GROUP_DATA, VECTOR_HEAD, VECTOR_SKIP: begin
        take_next = 1'b1;
      end
      VECTOR_DATA: begin
        take_next = opened_next && ((word_next[1:0] == 2'd3) || (word_next == word_last));
      end
      default: begin
        take_next = 1'b0;
      end
    endcase
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= SYNC_LAST;
      drop_target  <= SYNC_START;
      tag          <= 1'b0;
      group_count  <= 5'd0;
      beat_count   <= 8'd0;
      vector_count <= 16'd0;
      word         <= 8'd0;
      opened       <= 1'b0;
      error        <= 9'd0;
      row_fault    <= 1'b0;
    end else begin
      state        <= state_next;
      drop_target  <= drop_target_next;
      tag          <= tag_next;
      group_count  <= group_count_next;
      beat_count   <= beat_count_next;
      vector_count <= vector_count_next;
      word         <= word_next;
      opened       <= opened_next;
      error        <= error_next;
      row_fault    <= row_fault || error_next[ERROR_ROW_ENDS];
    end
  end

  always_ff @(posedge clk) begin
    group_last       <= group_last_next;
    word_last        <= word_last_next;
    last_keep        <= last_keep_next;
    vectors          <= vectors_next;
    beat_final_index <= beat_final_index_next;
    target           <= target_next;
  end

  // Load beat data
  logic [63:0]  activation_word;
  logic [63:0]  activation_keep;
  logic [8:0]   vector_words;
  logic [255:0] descriptor;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      activation_keep[8*i +: 8] = (!word_final || last_keep[i]) ? 8'hff : 8'h00;
    end
  end

  logic [63:0] beat_word;

  always_comb begin
    case (word[1:0])
      2'd0:    beat_word = beat_data[63:0];
      2'd1:    beat_word = beat_data[127:64];
      2'd2:    beat_word = beat_data[191:128];
      default: beat_word = beat_data[255:192];
    endcase
  end

  assign activation_word = beat_word & activation_keep;
  assign vector_words    = {1'b0, word_last} + 9'd1;

  assign descriptor = {79'd0, place_first, vectors, 4'd0, vector_words, 3'd0, 10'd0, 1'b0, group_count, 128'd0};

  assign bus_data = ({256{select_descriptor}} & descriptor) |
                    ({256{select_weight}}     & beat_data) |
                    ({256{select_activation}} & {191'd0, word_final, activation_word}) |
                    ({256{state == VECTOR_PAD}} & {191'd0, word_final, 64'd0});

  // Words of a table beat in each weight SRAM, lanes 4s to 4s+3
  always_comb begin
    plan_zero = 1'b0;
    for (int s = 0; s < 4; s++) begin
      plan_words[s] = 10'(beat_data[32*s +: 8]) + 10'(beat_data[32*s+8 +: 8]) +
                      10'(beat_data[32*s+16 +: 8]) + 10'(beat_data[32*s+24 +: 8]);
    end
    for (int l = 0; l < 16; l++) begin
      if (beat_data[8*l +: 8] == 8'd0) begin
        plan_zero = 1'b1;
      end
    end
  end

  // Row ends of each weight SRAM
  //
  // Words k < W_gs of SRAM s may hold one row end each, and word W_gs - 1
  // must hold the fourth. The count saturates at 4, so a long group cannot
  // wrap it back to a passing value.
  logic [3:0][7:0] row_last;
  logic [3:0][2:0] row_count;
  logic [3:0][3:0] row_ends;
  logic [3:0]      row_inside;
  logic [3:0]      row_final;
  logic [3:0]      row_several;
  logic [3:0]      row_wrong;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 4; e++) begin
        row_ends[s][e] = beat_data[64*s + 16*e + 12];
      end
      row_inside[s]  = (beat_count <= row_last[s]);
      row_final[s]   = (beat_count == row_last[s]);
      row_several[s] = ((row_ends[s] & (row_ends[s] - 4'd1)) != 4'd0);
      row_wrong[s]   = row_inside[s] &&
                       (row_several[s] || (row_final[s] && ((row_ends[s] == 4'd0) || (row_count[s] != 3'd3))));
    end
  end

  assign row_ends_wrong = (row_wrong != 4'd0);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (select_descriptor) begin
        row_last[s]  <= 8'(place_words[s] - 9'd1);
        row_count[s] <= 3'd0;
      end else if (select_weight && row_inside[s] && (row_ends[s] != 4'd0) && (row_count[s] != 3'd4)) begin
        row_count[s] <= row_count[s] + 3'd1;
      end
    end
  end

  // Status
  assign job_tag     = tag;
  assign job_vectors = vectors;

  assign loading = (state == JOB_WAIT) || (state == TABLE) || (state == ALIGN) ||
                   (state == GROUP_HEAD) || (state == GROUP_DATA) || (state == GROUP_PAD) ||
                   (state == DROP);

  assign active = beat_valid || (error != 9'd0) ||
                  !((state == SYNC_LAST) || (state == SYNC_START) || (state == IDLE) || (state == DISCARD_LAST));

endmodule
