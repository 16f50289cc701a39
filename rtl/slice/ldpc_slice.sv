// Decoder slice top

module ldpc_slice (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic [3:0]  dm_valid,
  input  logic [63:0] dm_data,
  output logic [3:0]  od_valid,
  output logic [3:0]  od_start,
  output logic [63:0] od_data,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // Cycles from a partition's in_start to the out_start of its retire burst.
  // Only the gather's read phase and the idle wait depend on it, so a value
  // other than the partition's costs latency, never data. An assertion below
  // holds it to the partition.
  localparam int RETIRE_OFFSET = 6;

  logic         core_rst_n;
  logic         reg_rst_n;

  logic [5:0]   grid;
  logic         grid_start;

  // live configuration
  logic [3:0]   lane_en;
  logic [3:0]   lane_enable;
  logic         freeze_en;
  logic         cg_force;
  logic [3:0]   freeze_level;
  logic [3:0]   mark_level;
  logic [8:0]   frame_len;
  logic [11:0]  timeout;

  // status
  logic [3:0]   lane_sync;
  logic [3:0]   skew;
  logic [31:0]  lost;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_refused;
  logic [29:0]  bist_fail;
  logic         bist_start;

  // BIST of the top's macros
  logic         bist_active;
  logic         bist_ren;
  logic [6:0]   bist_raddr;
  logic         bist_wen;
  logic [6:0]   bist_waddr;
  logic [63:0]  bist_wdata;
  logic [383:0] bist_rdata;
  logic         window_bist_start;
  logic [3:0]   window_bist_busy;
  logic [23:0]  window_bist_fail;

  // lanes
  logic [3:0]   write_valid;
  logic [63:0]  write_data;
  logic [3:0]   write_frame_start;
  logic [3:0]   read_line;
  logic [3:0]   read_partial;
  logic [3:0]   drop;
  logic [3:0]   overflow;
  logic [3:0]   frame_dropped;
  logic [3:0]   frame_timeout;
  logic [9:0]   word_count [4];
  logic [3:0]   head_frame_start;
  logic [3:0]   line_valid;
  logic [255:0] line_data;
  logic [3:0]   distributor_idle;
  logic         gather_idle;
  logic         lanes_idle;

  // partition ports
  logic [3:0]   in_start;
  logic [3:0]   in_valid;
  logic [3:0]   in_frame;
  logic [63:0]  in_data;
  logic [3:0]   out_valid;
  logic [3:0]   out_start;
  logic [3:0]   out_frame;
  logic [255:0] out_dec;
  logic [255:0] out_mark;

  // synchronise the resets
  ldpc_sync #(
    .WIDTH (1)
  ) u_core_reset (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_rst_n)
  );

  ldpc_sync #(
    .WIDTH (1)
  ) u_reg_reset (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (reg_rst_n)
  );

  ldpc_grid u_grid (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .grid       (grid),
    .grid_start (grid_start)
  );

  ldpc_registers u_registers (
    .clk_reg      (clk_reg),
    .rst_reg_n    (reg_rst_n),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .grid_start   (grid_start),
    .lane_en      (lane_en),
    .freeze_en    (freeze_en),
    .cg_force     (cg_force),
    .freeze_level (freeze_level),
    .mark_level   (mark_level),
    .frame_len    (frame_len),
    .timeout      (timeout),
    .lane_sync    (lane_sync),
    .skew         (skew),
    .lost         (lost),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_refused (bist_refused),
    .bist_fail    (bist_fail),
    .bist_start   (bist_start)
  );

  // BIST may start only with every lane disabled, flushed and drained
  assign lanes_idle = (lane_en == 4'd0) & (&distributor_idle) & gather_idle;

  // Hold every lane disabled while BIST runs, so that a lane enabled during
  // the run writes nothing into the macros under test.
  assign lane_enable = lane_en & {4{~bist_busy}};

  ldpc_bist_control u_bist (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .start             (bist_start),
    .lanes_idle        (lanes_idle),
    .busy              (bist_busy),
    .done              (bist_done),
    .refused           (bist_refused),
    .fail              (bist_fail),
    .window_bist_start (window_bist_start),
    .window_bist_busy  (window_bist_busy),
    .window_bist_fail  (window_bist_fail),
    .bist_active       (bist_active),
    .bist_ren          (bist_ren),
    .bist_raddr        (bist_raddr),
    .bist_wen          (bist_wen),
    .bist_waddr        (bist_waddr),
    .bist_wdata        (bist_wdata),
    .rdata             (bist_rdata)
  );

  for (genvar l = 0; l < 4; l++) begin : lane

    ldpc_framer u_framer (
      .clk                  (clk_core),
      .rst_n                (core_rst_n),
      .enable               (lane_enable[l]),
      .frame_len            (frame_len),
      .frame_timeout        (frame_timeout[l]),
      .dm_valid             (dm_valid[l]),
      .dm_data              (dm_data[16*l +: 16]),
      .write_valid          (write_valid[l]),
      .write_data           (write_data[16*l +: 16]),
      .write_frame_start    (write_frame_start[l]),
      .in_sync              (lane_sync[l])
    );

    ldpc_deskew u_deskew (
      .clk                  (clk_core),
      .rst_n                (core_rst_n),
      .clear                (~lane_enable[l]),
      .write_valid          (write_valid[l]),
      .write_data           (write_data[16*l +: 16]),
      .write_frame_start    (write_frame_start[l]),
      .read_line            (read_line[l]),
      .read_partial         (read_partial[l]),
      .drop                 (drop[l]),
      .frame_timeout        (frame_timeout[l]),
      .overflow             (overflow[l]),
      .frame_dropped        (frame_dropped[l]),
      .word_count           (word_count[l]),
      .head_frame_start     (head_frame_start[l]),
      .line_valid           (line_valid[l]),
      .line_data            (line_data[64*l +: 64]),
      .bist_active          (bist_active),
      .bist_ren             (bist_ren),
      .bist_raddr           (bist_raddr),
      .bist_wen             (bist_wen),
      .bist_waddr           (bist_waddr),
      .bist_wdata           (bist_wdata),
      .ram_rdata            (bist_rdata[64*l +: 64])
    );

    ldpc_distributor #(
      .LANE          (l),
      .RETIRE_OFFSET (RETIRE_OFFSET)
    ) u_distributor (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .enable           (lane_enable[l]),
      .frame_len        (frame_len),
      .timeout          (timeout),
      .grid             (grid),
      .arrival          (write_valid[l]),
      .word_count       (word_count[l]),
      .head_frame_start (head_frame_start[l]),
      .read_line        (read_line[l]),
      .read_partial     (read_partial[l]),
      .drop             (drop[l]),
      .overflow         (overflow[l]),
      .frame_dropped    (frame_dropped[l]),
      .line_valid       (line_valid[l]),
      .line_data        (line_data[64*l +: 64]),
      .in_start         (in_start[l]),
      .in_valid         (in_valid[l]),
      .in_frame         (in_frame[l]),
      .in_data          (in_data[16*l +: 16]),
      .lost             (lost[8*l +: 8]),
      .frame_timeout    (frame_timeout[l]),
      .idle             (distributor_idle[l])
    );
  end

  ldpc_skew_monitor u_skew (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .frame_start (write_valid & write_frame_start),
    .in_sync     (lane_sync),
    .skew        (skew)
  );

  ldpc_gather #(
    .RETIRE_OFFSET (RETIRE_OFFSET)
  ) u_gather (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .grid_phase     (grid[2:0]),
    .frame_len      (frame_len),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_frame      (out_frame),
    .out_dec        (out_dec),
    .out_mark       (out_mark),
    .od_valid       (od_valid),
    .od_start       (od_start),
    .od_data        (od_data),
    .idle           (gather_idle),
    .bist_active    (bist_active),
    .bist_ren       (bist_ren),
    .bist_raddr     (bist_raddr),
    .bist_wen       (bist_wen),
    .bist_waddr     (bist_waddr),
    .bist_wdata     (bist_wdata),
    .decision_rdata (bist_rdata[319:256]),
    .mark_rdata     (bist_rdata[383:320])
  );

  // partitions, lanes 0 to 3
  ldpc_window u_window_xi (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .in_start         (in_start[0]),
    .in_valid         (in_valid[0]),
    .in_frame         (in_frame[0]),
    .in_data          (in_data[15:0]),
    .out_valid        (out_valid[0]),
    .out_start        (out_start[0]),
    .out_frame        (out_frame[0]),
    .out_dec          (out_dec[63:0]),
    .out_mark         (out_mark[63:0]),
    .cfg_freeze_en    (freeze_en),
    .cfg_cg_force     (cg_force),
    .cfg_freeze_level (freeze_level),
    .cfg_mark_level   (mark_level),
    .cfg_frame_len    (frame_len),
    .bist_start       (window_bist_start),
    .bist_busy        (window_bist_busy[0]),
    .bist_fail        (window_bist_fail[5:0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  ldpc_window u_window_xq (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .in_start         (in_start[1]),
    .in_valid         (in_valid[1]),
    .in_frame         (in_frame[1]),
    .in_data          (in_data[31:16]),
    .out_valid        (out_valid[1]),
    .out_start        (out_start[1]),
    .out_frame        (out_frame[1]),
    .out_dec          (out_dec[127:64]),
    .out_mark         (out_mark[127:64]),
    .cfg_freeze_en    (freeze_en),
    .cfg_cg_force     (cg_force),
    .cfg_freeze_level (freeze_level),
    .cfg_mark_level   (mark_level),
    .cfg_frame_len    (frame_len),
    .bist_start       (window_bist_start),
    .bist_busy        (window_bist_busy[1]),
    .bist_fail        (window_bist_fail[11:6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  ldpc_window u_window_yi (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .in_start         (in_start[2]),
    .in_valid         (in_valid[2]),
    .in_frame         (in_frame[2]),
    .in_data          (in_data[47:32]),
    .out_valid        (out_valid[2]),
    .out_start        (out_start[2]),
    .out_frame        (out_frame[2]),
    .out_dec          (out_dec[191:128]),
    .out_mark         (out_mark[191:128]),
    .cfg_freeze_en    (freeze_en),
    .cfg_cg_force     (cg_force),
    .cfg_freeze_level (freeze_level),
    .cfg_mark_level   (mark_level),
    .cfg_frame_len    (frame_len),
    .bist_start       (window_bist_start),
    .bist_busy        (window_bist_busy[2]),
    .bist_fail        (window_bist_fail[17:12]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  ldpc_window u_window_yq (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .in_start         (in_start[3]),
    .in_valid         (in_valid[3]),
    .in_frame         (in_frame[3]),
    .in_data          (in_data[63:48]),
    .out_valid        (out_valid[3]),
    .out_start        (out_start[3]),
    .out_frame        (out_frame[3]),
    .out_dec          (out_dec[255:192]),
    .out_mark         (out_mark[255:192]),
    .cfg_freeze_en    (freeze_en),
    .cfg_cg_force     (cg_force),
    .cfg_freeze_level (freeze_level),
    .cfg_mark_level   (mark_level),
    .cfg_frame_len    (frame_len),
    .bist_start       (window_bist_start),
    .bist_busy        (window_bist_busy[3]),
    .bist_fail        (window_bist_fail[23:18]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[39:32] = 8'd0;

  // hold the checks off until a reset of three cycles has acted, so that a random
  // start, or inputs from logic not yet reset, cannot trip them
  logic [2:0] reset_history = 3'b000;
  logic       checks_armed  = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[1:0], !core_rst_n};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  // check that each retire burst starts RETIRE_OFFSET after its lane's grid slot
  for (genvar l = 0; l < 4; l++) begin : retire_check
    always_ff @(posedge clk_core) begin
      if (core_rst_n && checks_armed) begin
        assert (!out_start[l] || grid == 6'((8 * l + RETIRE_OFFSET) % 64))
          else $error("slice: retire burst of lane %0d at grid cycle %0d, RETIRE_OFFSET does not match the partition", l, grid);
      end
    end
  end

endmodule
