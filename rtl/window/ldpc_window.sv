// Window decoder partition

module ldpc_window
  import ldpc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  // step input
  input  logic        in_start,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [15:0] in_data,

  // retire burst
  output logic        out_valid,
  output logic        out_start,
  output logic        out_frame,
  output logic [63:0] out_dec,
  output logic [63:0] out_mark,

  // configuration
  input  logic        cfg_freeze_en,
  input  logic        cfg_cg_force,
  input  logic [3:0]  cfg_freeze_level,
  input  logic [3:0]  cfg_mark_level,
  input  logic [8:0]  cfg_frame_len,

  // memory test
  input  logic        bist_start,
  output logic        bist_busy,
  output logic [5:0]  bist_fail,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int MACROS = 6;

  // memory ports
  logic                          read_enable;
  logic [6:0]                    message_read_address;
  logic [5:0]                    bit_read_address;
  logic                          write_enable;
  logic [6:0]                    message_write_address;
  logic [5:0]                    bit_write_address;
  logic                          channel_write_enable;
  logic [5:0]                    channel_write_address;
  logic [63:0]                   channel_write_mask;
  logic [63:0]                   channel_dec_data;
  logic [63:0]                   channel_rel_data;
  logic [MACROS-1:0][63:0]       read_data;
  logic [EDGES-1:0][63:0]        sign_data;
  logic [63:0]                   flag_data;

  // BIST bus
  logic                          bist_active;
  logic                          bist_ren;
  logic [6:0]                    bist_raddr;
  logic                          bist_wen;
  logic [6:0]                    bist_waddr;
  logic [63:0]                   bist_wdata;

  // pipeline controls
  logic                          reset_n;
  logic                          bist_start_q;
  logic [2:0]                    read_column;
  logic                          front_shift;
  logic [EDGES*COLUMNS-1:0]      forward_select;
  logic                          first_sweep;
  logic                          known_zero;
  logic                          punctured;
  logic                          rows_ok;
  logic                          keep_flag;
  logic                          freeze_en;
  logic [3:0]                    freeze_level;
  logic [3:0]                    mark_level;
  logic [EDGES*COLUMNS-1:0]      inverse_select;
  logic [2:0]                    merge_column;
  logic                          accumulate;
  logic                          step_first;
  logic                          row_shift;
  logic                          use_base;
  logic                          base_capture;

  // messages
  logic [EDGES*LANES*3-1:0]      check_c2v;
  logic [EDGES*LANES*3-1:0]      lane_c2v;
  logic [EDGES*LANES*3-1:0]      lane_v2c;
  logic [EDGES*LANES*3-1:0]      check_v2c;

  ldpc_window_control u_control (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .in_start              (in_start),
    .in_valid              (in_valid),
    .in_frame              (in_frame),
    .in_data               (in_data),
    .cfg_freeze_en         (cfg_freeze_en),
    .cfg_freeze_level      (cfg_freeze_level),
    .cfg_mark_level        (cfg_mark_level),
    .cfg_frame_len         (cfg_frame_len),
    .bist_start            (bist_start),
    .reset_n               (reset_n),
    .bist_start_q          (bist_start_q),
    .read_enable           (read_enable),
    .message_read_address  (message_read_address),
    .bit_read_address      (bit_read_address),
    .channel_write_enable  (channel_write_enable),
    .channel_write_address (channel_write_address),
    .channel_write_mask    (channel_write_mask),
    .channel_dec_data      (channel_dec_data),
    .channel_rel_data      (channel_rel_data),
    .read_column           (read_column),
    .front_shift           (front_shift),
    .forward_select        (forward_select),
    .first_sweep           (first_sweep),
    .known_zero            (known_zero),
    .punctured             (punctured),
    .rows_ok               (rows_ok),
    .keep_flag             (keep_flag),
    .freeze_en             (freeze_en),
    .freeze_level          (freeze_level),
    .mark_level            (mark_level),
    .write_enable          (write_enable),
    .message_write_address (message_write_address),
    .bit_write_address     (bit_write_address),
    .inverse_select        (inverse_select),
    .merge_column          (merge_column),
    .accumulate            (accumulate),
    .step_first            (step_first),
    .row_shift             (row_shift),
    .use_base              (use_base),
    .base_capture          (base_capture),
    .out_valid             (out_valid),
    .out_start             (out_start),
    .out_frame             (out_frame)
  );

  // message macros, one per edge
  for (genvar e = 0; e < EDGES; e++) begin : message
    ldpc_ram #(
      .DEPTH (128)
    ) u_ram (
      .clk         (clk_core),
      .ren         (read_enable),
      .raddr       (message_read_address),
      .rdata       (read_data[e]),
      .wen         (write_enable),
      .waddr       (message_write_address),
      .wdata       (sign_data[e]),
      .wmask       ('1),
      .bist_active (bist_active),
      .bist_ren    (bist_ren),
      .bist_raddr  (bist_raddr),
      .bist_wen    (bist_wen),
      .bist_waddr  (bist_waddr),
      .bist_wdata  (bist_wdata)
    );
  end

  // channel decisions and reliability bits, written by the stream
  ldpc_ram #(
    .DEPTH (64)
  ) u_channel_dec (
    .clk         (clk_core),
    .ren         (read_enable),
    .raddr       ({1'b0, bit_read_address}),
    .rdata       (read_data[3]),
    .wen         (channel_write_enable),
    .waddr       ({1'b0, channel_write_address}),
    .wdata       (channel_dec_data),
    .wmask       (channel_write_mask),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  ldpc_ram #(
    .DEPTH (64)
  ) u_channel_rel (
    .clk         (clk_core),
    .ren         (read_enable),
    .raddr       ({1'b0, bit_read_address}),
    .rdata       (read_data[4]),
    .wen         (channel_write_enable),
    .waddr       ({1'b0, channel_write_address}),
    .wdata       (channel_rel_data),
    .wmask       (channel_write_mask),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  // frozen flags
  ldpc_ram #(
    .DEPTH (64)
  ) u_flag (
    .clk         (clk_core),
    .ren         (read_enable),
    .raddr       ({1'b0, bit_read_address}),
    .rdata       (read_data[5]),
    .wen         (write_enable),
    .waddr       ({1'b0, bit_write_address}),
    .wdata       (flag_data),
    .wmask       ('1),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  ldpc_march #(
    .COUNT  (MACROS),
    .DEPTHS ({8'd64, 8'd64, 8'd64, 8'd128, 8'd128, 8'd128})
  ) u_march (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .start       (bist_start_q),
    .busy        (bist_busy),
    .fail        (bist_fail),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .rdata       (read_data)
  );

  // check states and shifters
  ldpc_check_states u_check_states (
    .clk            (clk_core),
    .force_open     (cfg_cg_force),
    .test_enable    (scan_mode),
    .read_column    (read_column),
    .front_shift    (front_shift),
    .check_messages (check_c2v),
    .merge_messages (check_v2c),
    .merge_column   (merge_column),
    .accumulate     (accumulate),
    .step_first     (step_first),
    .row_shift      (row_shift),
    .use_base       (use_base),
    .base_capture   (base_capture)
  );

  ldpc_forward_shifter u_forward_shifter (
    .check_messages (check_c2v),
    .select         (forward_select),
    .lane_messages  (lane_c2v)
  );

  ldpc_inverse_shifter u_inverse_shifter (
    .lane_messages  (lane_v2c),
    .select         (inverse_select),
    .check_messages (check_v2c)
  );

  // variable-node lanes
  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [8:0] c2v;
    logic [8:0] v2c;

    for (genvar e = 0; e < EDGES; e++) begin : edge_bus
      assign c2v[3*e +: 3]                = lane_c2v[3*(LANES*e + j) +: 3];
      assign lane_v2c[3*(LANES*e + j) +: 3] = v2c[3*e +: 3];
      assign sign_data[e][j]              = v2c[3*e + 2];
    end

    ldpc_lane u_lane (
      .clk          (clk_core),
      .stored_signs ({read_data[2][j], read_data[1][j], read_data[0][j]}),
      .channel_dec  (read_data[3][j]),
      .channel_rel  (read_data[4][j]),
      .stored_flag  (read_data[5][j]),
      .c2v_in       (c2v),
      .first_sweep  (first_sweep),
      .known_zero   (known_zero),
      .punctured    (j >= PUNCTURED_LANE ? punctured : 1'b0),
      .rows_ok      (rows_ok),
      .keep_flag    (keep_flag),
      .freeze_en    (freeze_en),
      .freeze_level (freeze_level),
      .mark_level   (mark_level),
      .v2c_out      (v2c),
      .flag_out     (flag_data[j]),
      .decision_out (out_dec[j]),
      .mark_out     (out_mark[j])
    );
  end

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // hold the checks off until a reset of three cycles has acted, so that a random
  // start, or inputs from logic not yet reset, cannot trip them
  logic [2:0] reset_history = 3'b000;
  logic       checks_armed  = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[1:0], !rst_n};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  // one requester per macro port
  property bist_alone;
    @(posedge clk_core) disable iff (!rst_n || !reset_n || !checks_armed) bist_active |-> !(read_enable || write_enable || channel_write_enable);
  endproperty

  // no word read and written in one cycle
  property message_read_write;
    @(posedge clk_core) disable iff (!rst_n || !reset_n || !checks_armed) (read_enable && write_enable) |-> message_read_address != message_write_address;
  endproperty

  property flag_read_write;
    @(posedge clk_core) disable iff (!rst_n || !reset_n || !checks_armed) (read_enable && write_enable) |-> bit_read_address != bit_write_address;
  endproperty

  property channel_read_write;
    @(posedge clk_core) disable iff (!rst_n || !reset_n || !checks_armed) (read_enable && channel_write_enable) |-> bit_read_address != channel_write_address;
  endproperty

  // Every message write-back follows the read of the same window column by
  // at most 7 cycles.
  property write_back_latency;
    @(posedge clk_core) disable iff (!rst_n || !reset_n || !checks_armed) write_enable |->
      ($past(read_enable, 1) && $past(message_read_address[5:0], 1) == message_write_address[5:0]) ||
      ($past(read_enable, 2) && $past(message_read_address[5:0], 2) == message_write_address[5:0]) ||
      ($past(read_enable, 3) && $past(message_read_address[5:0], 3) == message_write_address[5:0]) ||
      ($past(read_enable, 4) && $past(message_read_address[5:0], 4) == message_write_address[5:0]) ||
      ($past(read_enable, 5) && $past(message_read_address[5:0], 5) == message_write_address[5:0]) ||
      ($past(read_enable, 6) && $past(message_read_address[5:0], 6) == message_write_address[5:0]) ||
      ($past(read_enable, 7) && $past(message_read_address[5:0], 7) == message_write_address[5:0]);
  endproperty

  assert property (bist_alone);
  assert property (message_read_write);
  assert property (flag_read_write);
  assert property (channel_read_write);
  assert property (write_back_latency);

endmodule
