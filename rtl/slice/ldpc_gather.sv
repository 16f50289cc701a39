// Output gather and buffers

module ldpc_gather #(
  parameter int RETIRE_OFFSET = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   grid_phase,
  input  logic [8:0]   frame_len,
  input  logic [3:0]   out_valid,
  input  logic [3:0]   out_start,
  input  logic [3:0]   out_frame,
  input  logic [255:0] out_dec,
  input  logic [255:0] out_mark,
  output logic [3:0]   od_valid,
  output logic [3:0]   od_start,
  output logic [63:0]  od_data,
  output logic         idle,
  input  logic         bist_active,
  input  logic         bist_ren,
  input  logic [6:0]   bist_raddr,
  input  logic         bist_wen,
  input  logic [6:0]   bist_waddr,
  input  logic [63:0]  bist_wdata,
  output logic [63:0]  decision_rdata,
  output logic [63:0]  mark_rdata
);

  // Every burst starts at grid cycle RETIRE_OFFSET modulo 8 and is readable
  // one cycle later. Lane l reads one line every 8 cycles, l cycles after
  // lane 0, so the four lanes share the read port without conflict.
  localparam logic [2:0] READ_PHASE = 3'((RETIRE_OFFSET + 1) % 8);

  // burst capture
  logic        selected_start;
  logic        selected_frame;
  logic [1:0]  selected_lane;
  logic [63:0] selected_dec;
  logic [63:0] selected_mark;
  logic [2:0]  next_column;

  logic [8:0]  selected_index;
  logic        selected_sent;
  logic        burst_sent;

  logic        burst_valid;
  logic [2:0]  burst_column;
  logic [6:0]  burst_address;
  logic [63:0] burst_dec;
  logic [63:0] burst_mark;

  // position slots, four a lane
  logic [8:0]  retired_index [4];
  logic [1:0]  write_slot [4];
  logic [1:0]  read_slot [4];
  logic [2:0]  read_column [4];
  logic [3:0]  ready [4];
  logic [3:0]  slot_frame [4];

  // read pipeline
  logic [2:0]  phase_lane;
  logic        phase_valid;
  logic [1:0]  lane;
  logic        read_now;

  logic        read_enable;
  logic [6:0]  read_address;
  logic        read_phase;
  logic [1:0]  read_lane;
  logic        read_first;
  logic        read_frame;
  logic        fetch_enable;
  logic        fetch_phase;
  logic [1:0]  fetch_lane;
  logic        fetch_first;
  logic        fetch_frame;

  // per-lane output
  logic [3:0]  hold_valid;
  logic [3:0]  hold_first;
  logic [3:0]  hold_frame;
  logic [63:0] hold_dec [4];
  logic [63:0] hold_mark [4];

  // select the lane of the burst, since bursts never overlap
  always_comb begin
    selected_start = 1'b0;
    selected_frame = 1'b0;
    selected_lane  = 2'd0;
    selected_dec   = 64'd0;
    selected_mark  = 64'd0;
    for (int l = 0; l < 4; l++) begin
      selected_start = selected_start | (out_valid[l] & out_start[l]);
      selected_frame = selected_frame | (out_valid[l] & out_frame[l]);
      selected_lane  = selected_lane | ({2{out_valid[l]}} & 2'(l));
      selected_dec   = selected_dec | ({64{out_valid[l]}} & out_dec[64*l +: 64]);
      selected_mark  = selected_mark | ({64{out_valid[l]}} & out_mark[64*l +: 64]);
    end
  end

  assign next_column = selected_start ? 3'd0 : burst_column + 3'd1;

  // Count the lane's retired positions from its frame start. Positions
  // T-2 and T-1 and column 7 of every position are not sent, so they are
  // not written either.
  assign selected_index = selected_frame ? 9'd0 : retired_index[selected_lane] + {8'd0, retired_index[selected_lane] != 9'h1FF};
  assign selected_sent  = selected_start ? ({1'b0, selected_index} + 10'd3 <= {1'b0, frame_len}) : burst_sent;

  // register the burst; lane l owns lines 32l to 32l + 31
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid  <= 1'b0;
      burst_column <= 3'd0;
      burst_sent   <= 1'b0;
    end else begin
      burst_valid <= |out_valid & selected_sent & (next_column != 3'd7);
      if (|out_valid) begin
        burst_column <= next_column;
        burst_sent   <= selected_sent;
      end
    end
  end

  always_ff @(posedge clk) begin
    burst_address <= {selected_lane, write_slot[selected_lane], next_column};
    burst_dec     <= selected_dec;
    burst_mark    <= selected_mark;
  end

  // find the lane whose read slot this is
  assign phase_lane  = grid_phase - READ_PHASE;
  assign phase_valid = ~phase_lane[2];
  assign lane        = phase_lane[1:0];
  assign read_now    = phase_valid & ready[lane][read_slot[lane]];

  // track the slots of each lane
  for (genvar l = 0; l < 4; l++) begin : slots
    logic burst_here;
    logic read_here;

    assign burst_here = |out_valid & (selected_lane == 2'(l));
    assign read_here  = read_now & (lane == 2'(l));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retired_index[l] <= 9'd0;
        write_slot[l]    <= 2'd0;
        read_slot[l]     <= 2'd0;
        read_column[l]   <= 3'd0;
        ready[l]         <= 4'd0;
        slot_frame[l]    <= 4'd0;
      end else begin
        if (read_here) begin
          read_column[l] <= read_column[l] + 3'd1;
          if (read_column[l] == 3'd6) begin
            read_column[l]         <= 3'd0;
            ready[l][read_slot[l]] <= 1'b0;
            read_slot[l]           <= read_slot[l] + 2'd1;
          end
        end

        // mark a slot readable as its first line is captured
        if (burst_here && selected_start) begin
          retired_index[l] <= selected_index;
        end
        if (burst_here && selected_start && selected_sent) begin
          ready[l][write_slot[l]]      <= 1'b1;
          slot_frame[l][write_slot[l]] <= selected_frame;
        end
        if (burst_here && selected_sent && next_column == 3'd7) begin
          write_slot[l] <= write_slot[l] + 2'd1;
        end
      end
    end
  end

  // read one line for the lane of this slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_phase   <= 1'b0;
      fetch_enable <= 1'b0;
      fetch_phase  <= 1'b0;
    end else begin
      read_enable  <= read_now;
      read_phase   <= phase_valid;
      fetch_enable <= read_enable;
      fetch_phase  <= read_phase;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {lane, read_slot[lane], read_column[lane]};
    read_lane    <= lane;
    read_first   <= read_column[lane] == 3'd0;
    read_frame   <= slot_frame[lane][read_slot[lane]];
    fetch_lane   <= read_lane;
    fetch_first  <= read_first;
    fetch_frame  <= read_frame;
  end

  ldpc_ram #(
    .DEPTH (128)
  ) u_decisions (
    .clk         (clk),
    .ren         (read_enable),
    .raddr       (read_address),
    .rdata       (decision_rdata),
    .wen         (burst_valid),
    .waddr       (burst_address),
    .wdata       (burst_dec),
    .wmask       ({64{1'b1}}),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  ldpc_ram #(
    .DEPTH (128)
  ) u_marks (
    .clk         (clk),
    .ren         (read_enable),
    .raddr       (read_address),
    .rdata       (mark_rdata),
    .wen         (burst_valid),
    .waddr       (burst_address),
    .wdata       (burst_mark),
    .wmask       ({64{1'b1}}),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  // send each lane's line as 8 words
  for (genvar l = 0; l < 4; l++) begin : send
    localparam logic [2:0] FIRST_WORD = 3'((RETIRE_OFFSET + 4 + l) % 8);

    logic        load_here;
    logic [2:0]  word;
    logic [15:0] word_data;

    assign load_here = fetch_phase & (fetch_lane == 2'(l));
    assign word      = grid_phase - FIRST_WORD;
    assign word_data = {hold_mark[l][8*word +: 8], hold_dec[l][8*word +: 8]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[l] <= 1'b0;
        hold_first[l] <= 1'b0;
        hold_frame[l] <= 1'b0;
      end else if (load_here) begin
        hold_valid[l] <= fetch_enable;
        hold_first[l] <= fetch_first;
        hold_frame[l] <= fetch_frame;
      end
    end

    always_ff @(posedge clk) begin
      if (load_here && fetch_enable) begin
        hold_dec[l]  <= decision_rdata;
        hold_mark[l] <= mark_rdata;
      end
    end

    // register the outer-decoder port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        od_valid[l] <= 1'b0;
        od_start[l] <= 1'b0;
      end else begin
        od_valid[l] <= hold_valid[l];
        od_start[l] <= hold_valid[l] & hold_first[l] & hold_frame[l] & (word == 3'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        od_data[16*l +: 16] <= 16'd0;
      end else begin
        od_data[16*l +: 16] <= hold_valid[l] ? word_data : 16'd0;
      end
    end
  end

  // report idle when nothing is stored or on its way out
  always_comb begin
    idle = ~burst_valid & ~read_enable & ~fetch_enable & (hold_valid == 4'd0);
    for (int l = 0; l < 4; l++) begin
      idle = idle & (ready[l] == 4'd0);
    end
  end

  // Bursts are 8 cycles apart on the grid, so one write port takes them all.
  logic [3:0] burst_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_length <= 4'd0;
    end else if (|out_valid) begin
      burst_length <= selected_start ? 4'd1 : burst_length + 4'd1;
    end else begin
      burst_length <= 4'd0;
    end
  end

  // hold the checks off until a reset of three cycles has acted, so that a random
  // start, or inputs from logic not yet reset, cannot trip them
  logic [2:0] reset_history = 3'b000;
  logic       checks_armed  = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((out_valid & (out_valid - 4'd1)) == 4'd0)
        else $error("gather: retire bursts of two lanes overlap");
      assert (!(|out_valid) || selected_start || (burst_length != 4'd0 && burst_length < 4'd8))
        else $error("gather: retire burst without out_start or longer than 8 lines");
      assert (!(|out_valid && selected_start) || burst_length == 4'd0 || burst_length == 4'd8)
        else $error("gather: retire burst cut short by another");
      assert ((|out_valid) || burst_length == 4'd0 || burst_length == 4'd8)
        else $error("gather: retire burst shorter than 8 lines");
      assert (!(|out_valid && selected_start && selected_sent && ready[selected_lane][write_slot[selected_lane]]))
        else $error("gather: output buffer of lane %0d full", selected_lane);
      assert (!(read_enable && read_address[2:0] == 3'd7))
        else $error("gather: column 7 read for the outer decoder");
      assert (!(read_enable && burst_valid && read_address == burst_address))
        else $error("gather: read and write of one line in one cycle");
    end
  end

endmodule
