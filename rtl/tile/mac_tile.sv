// ============================================================================
// mac_tile.sv  Sparse-weight MAC tile, sixteen lanes and six SRAMs
// ============================================================================

module mac_tile
  import mac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_valid,
  input  logic [1:0]   load_type,
  input  logic [255:0] load_data,
  output logic         act_credit,
  output logic         result_valid,
  output logic [127:0] result_data,
  output logic [15:0]  result_user,
  output logic         result_last,
  output logic         result_request,
  input  logic         result_credit,
  output logic         busy,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic [5:0]   mbist_fail
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         reset_n_q;
  logic         load_valid_q;
  logic [1:0]   load_type_q;
  logic [255:0] load_data_q;
  logic         mbist_q;
  logic         load_clk;
  logic         rst;

  always_ff @(posedge clk) begin
    reset_n_q    <= rst_n;
    load_valid_q <= load_valid;
    load_type_q  <= load_type;
    mbist_q      <= mbist_en;
  end

  // The load bus reaches every tile, so its data register is clocked only
  // for beats addressed to this tile.
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data_q <= load_data;
  end

  assign rst      = !reset_n_q;
  assign scan_out = 2'b00;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic             clk_root;
  logic             window_clk;
  logic             activation_clk;
  logic             result_clk;
  logic [3:0]       quad_clk;

  logic             bist_active;
  logic             computing;
  logic             start;
  logic             lanes_on;
  logic             root_enable;
  logic             window_enable;
  logic             activation_enable;
  logic             result_enable;
  logic [3:0][15:0] table_enable;
  logic [3:0][15:0] table_write;
  logic [3:0]       slot_enable;
  logic [3:0]       slot_write;

  // Every enable holds reset and BIST, so gated flops see their reset edges
  assign root_enable       = rst | bist_active | load_valid_q | busy | act_credit | result_valid;
  assign lanes_on          = computing | start;
  assign window_enable     = rst | bist_active | lanes_on | load_valid_q;
  assign activation_enable = rst | bist_active | lanes_on | load_valid_q | act_credit;
  assign result_enable     = rst | bist_active | lanes_on | result_valid;
  assign table_enable      = {64{rst | bist_active}} | table_write;
  assign slot_enable       = {4{rst | bist_active}} | slot_write;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  clock_gate u_window_gate (
    .clk         (clk_root),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_activation_gate (
    .clk         (clk_root),
    .enable      (activation_enable),
    .test_enable (scan_en),
    .gated_clk   (activation_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk_root),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : gen_quad_gate
    clock_gate u_quad_gate (
      .clk         (clk_root),
      .enable      (window_enable),
      .test_enable (scan_en),
      .gated_clk   (quad_clk[s])
    );
  end

  // ==========================================================================
  // Tile control and group table
  // ==========================================================================

  logic                  job_done;
  logic                  job_reset;
  logic                  activation_word;
  logic [3:0][7:0]       table_address;
  logic [3:0][15:0][7:0] table_start;
  logic [1:0]            group_last;
  logic [3:0][5:0]       group_index;
  logic [11:0]           length;
  logic [7:0]            block_last;
  logic [15:0]           vector_last;
  logic [3:0]            weight_write;
  logic [3:0][7:0]       weight_address;

  tile_control u_control (
    .clk             (clk_root),
    .rst             (rst),
    .load_valid      (load_valid_q),
    .load_type       (load_type_q),
    .load_data       (load_data_q),
    .job_done        (job_done),
    .busy            (busy),
    .computing       (computing),
    .start           (start),
    .job_reset       (job_reset),
    .activation_word (activation_word),
    .table_write     (table_write),
    .table_address   (table_address),
    .group_last      (group_last),
    .group_index     (group_index),
    .length          (length),
    .block_last      (block_last),
    .vector_last     (vector_last),
    .weight_write    (weight_write),
    .weight_address  (weight_address)
  );

  group_table u_table (
    .clk           (clk_root),
    .test_enable   (scan_en),
    .enable        (table_enable),
    .start_address (table_address),
    .table_start   (table_start)
  );

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [15:0]      base;
  logic             slide;
  logic [63:0]      block_data;
  logic [31:0][7:0] window;
  logic [15:0]      passed;
  logic [1:0][8:0]  filled;
  logic [1:0]       writing;
  logic             write_index;
  logic [1:0][63:0] activation_data;
  logic [1:0]       window_read;
  logic [7:0]       window_address;
  logic             release_buffer;
  logic             release_index;

  window_control u_window (
    .clk             (window_clk),
    .rst             (rst),
    .job_reset       (job_reset),
    .computing       (computing),
    .job_done        (job_done),
    .passed          (passed),
    .block_last      (block_last),
    .group_last      (group_last),
    .vector_last     (vector_last),
    .filled          (filled),
    .writing         (writing),
    .write_index     (write_index),
    .write_last      (load_data_q[64]),
    .write_data      (load_data_q[63:0]),
    .activation_data (activation_data),
    .base            (base),
    .slide           (slide),
    .slot_write      (slot_write),
    .block_data      (block_data),
    .read_enable     (window_read),
    .read_address    (window_address),
    .release_buffer  (release_buffer),
    .release_index   (release_index)
  );

  window_slots u_slots (
    .clk         (clk_root),
    .test_enable (scan_en),
    .enable      (slot_enable),
    .block_data  (block_data),
    .window      (window)
  );

  // ==========================================================================
  // Activation buffer
  // ==========================================================================

  logic [1:0]      activation_port_enable;
  logic [1:0]      activation_write;
  logic [1:0][7:0] activation_address;

  activation_buffer u_activation (
    .clk            (activation_clk),
    .rst            (rst),
    .job_reset      (job_reset),
    .word_valid     (activation_word),
    .word_last      (load_data_q[64]),
    .read_enable    (window_read),
    .read_address   (window_address),
    .release_buffer (release_buffer),
    .release_index  (release_index),
    .filled         (filled),
    .writing        (writing),
    .write_index    (write_index),
    .sram_enable    (activation_port_enable),
    .sram_write     (activation_write),
    .sram_address   (activation_address),
    .act_credit     (act_credit)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0]             weight_read;
  logic [3:0][7:0]        weight_read_address;
  logic [3:0][63:0]       weight_data;
  logic [3:0]             quad_sent;
  logic [15:0][31:0]      lane_result;
  logic [15:0]            lane_valid;
  logic [15:0]            lane_load;

  for (genvar s = 0; s < 4; s++) begin : gen_quad
    lane_quad u_quad (
      .clk               (quad_clk[s]),
      .rst               (rst),
      .start             (start),
      .computing         (computing),
      .table_start       ({table_start[3][4*s +: 4], table_start[2][4*s +: 4], table_start[1][4*s +: 4], table_start[0][4*s +: 4]}),
      .group_last        (group_last),
      .length            (length),
      .base              (base),
      .slide             (slide),
      .window            (window),
      .read_data         (weight_data[s]),
      .result_sent       (quad_sent[s]),
      .read_enable       (weight_read[s]),
      .read_address      (weight_read_address[s]),
      .passed            (passed[4*s +: 4]),
      .result            (lane_result[4*s +: 4]),
      .result_valid      (lane_valid[4*s +: 4]),
      .result_load       (lane_load[4*s +: 4])
    );
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  result_packer u_packer (
    .clk             (result_clk),
    .rst             (rst),
    .start           (start),
    .computing       (computing),
    .lane_valid      (lane_valid),
    .lane_load       (lane_load),
    .lane_result     (lane_result),
    .credit          (result_credit),
    .group_last      (group_last),
    .vector_last     (vector_last),
    .group_index     (group_index),
    .quad_sent       (quad_sent),
    .job_done        (job_done),
    .result_request  (result_request),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_user     (result_user),
    .result_last     (result_last)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic            bist_select;
  logic            bist_enable;
  logic            bist_write;
  logic [7:0]      bist_address;
  logic            bist_value;
  logic [63:0]     bist_data;
  logic [5:0][63:0] bist_read;

  mbist_controller u_mbist (
    .clk          (clk_root),
    .rst          (rst),
    .enable       (mbist_q),
    .read_data    (bist_read),
    .select       (bist_select),
    .sram_enable  (bist_enable),
    .sram_write   (bist_write),
    .sram_address (bist_address),
    .sram_value   (bist_value),
    .active       (bist_active),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

  assign bist_data = {64{bist_value}};
  assign bist_read = {activation_data[1], activation_data[0], weight_data[3], weight_data[2], weight_data[1], weight_data[0]};

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  logic [3:0]      weight_enable;
  logic [3:0][7:0] weight_port_address;

  // Weights are written only while the tile is idle and read only while it
  // computes, so the two never meet on a port.
  for (genvar s = 0; s < 4; s++) begin : gen_weight_port
    assign weight_enable[s]       = weight_write[s] | weight_read[s];
    assign weight_port_address[s] = weight_write[s] ? weight_address[s] : weight_read_address[s];
  end

  sram_256x64 u_wsram_0 (
    .clk             (clk_root),
    .bist_select     (bist_select),
    .enable          (weight_enable[0]),
    .write           (weight_write[0]),
    .address         (weight_port_address[0]),
    .write_data      (load_data_q[63:0]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_data),
    .read_data       (weight_data[0])
  );

  sram_256x64 u_wsram_1 (
    .clk             (clk_root),
    .bist_select     (bist_select),
    .enable          (weight_enable[1]),
    .write           (weight_write[1]),
    .address         (weight_port_address[1]),
    .write_data      (load_data_q[127:64]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_data),
    .read_data       (weight_data[1])
  );

  sram_256x64 u_wsram_2 (
    .clk             (clk_root),
    .bist_select     (bist_select),
    .enable          (weight_enable[2]),
    .write           (weight_write[2]),
    .address         (weight_port_address[2]),
    .write_data      (load_data_q[191:128]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_data),
    .read_data       (weight_data[2])
  );

  sram_256x64 u_wsram_3 (
    .clk             (clk_root),
    .bist_select     (bist_select),
    .enable          (weight_enable[3]),
    .write           (weight_write[3]),
    .address         (weight_port_address[3]),
    .write_data      (load_data_q[255:192]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_data),
    .read_data       (weight_data[3])
  );

  sram_256x64 u_asram_0 (
    .clk             (clk_root),
    .bist_select     (bist_select),
    .enable          (activation_port_enable[0]),
    .write           (activation_write[0]),
    .address         (activation_address[0]),
    .write_data      (load_data_q[63:0]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_data),
    .read_data       (activation_data[0])
  );

  sram_256x64 u_asram_1 (
    .clk             (clk_root),
    .bist_select     (bist_select),
    .enable          (activation_port_enable[1]),
    .write           (activation_write[1]),
    .address         (activation_address[1]),
    .write_data      (load_data_q[63:0]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_data),
    .read_data       (activation_data[1])
  );

endmodule
