// Lane deskew buffer

module ldpc_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         write_valid,
  input  logic [15:0]  write_data,
  input  logic         write_frame_start,
  input  logic         read_line,
  input  logic         read_partial,
  input  logic         drop,
  input  logic         frame_timeout,
  output logic         overflow,
  output logic         frame_dropped,
  output logic [9:0]   word_count,
  output logic         head_frame_start,
  output logic         line_valid,
  output logic [63:0]  line_data,
  input  logic         bist_active,
  input  logic         bist_ren,
  input  logic [6:0]   bist_raddr,
  input  logic         bist_wen,
  input  logic [6:0]   bist_waddr,
  input  logic [63:0]  bist_wdata,
  output logic [63:0]  ram_rdata
);

  // Pointers count words and carry one wrap bit. The buffer holds 8 slots
  // of 64 words, so slot = pointer[8:6], line = pointer[8:2]. Frames start at
  // slot boundaries and positions every 62 words.
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  write_pointer_next;
  logic [9:0]  target;
  logic [9:0]  slot_next;
  logic [6:0]  pad;
  logic        off_slot;
  logic        jump;
  logic        realign;
  logic        room;
  logic        full_here;
  logic [9:0]  back_pointer;
  logic [3:0]  start_slot;
  logic        start_pending;
  logic        start_read;
  logic [9:0]  removed;
  logic [9:0]  count_change;
  logic [7:0]  frame_flag;
  logic        discarding;

  logic        full;
  logic        accept;
  logic        collide;
  logic        ram_wen;
  logic [63:0] ram_wmask;
  logic        ram_ren;
  logic        skip;
  logic        skip_armed;
  logic        read_pending;

  // A frame start after a take-back lands at the next slot boundary. The
  // pad words before it count as buffered and are skipped once the cut
  // frame has ended.
  assign off_slot  = write_pointer[5:0] != 6'd0;
  assign slot_next = {write_pointer[9:6] + 4'd1, 6'd0};
  assign jump      = write_frame_start & off_slot;
  assign pad       = 7'd64 - {1'b0, write_pointer[5:0]};
  assign target    = jump ? slot_next : write_pointer;

  // A timeout ends the frame and sends the framer back to hunting, so the
  // next frame start lands at the next slot boundary. Move the write pointer
  // there in the cycle after, when the framer writes nothing, and count the
  // pad as buffered so that it is skipped with the rest of the frame.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      realign <= 1'b0;
    end else begin
      realign <= frame_timeout;
    end
  end

  // Register the room for the pad to keep it off the count adder. A jump
  // comes only while a frame is discarded, when the write pointer stands
  // still and the count can only fall, so the value of the cycle before is
  // safe. The take-back itself is at least 3 words before a frame start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= ({1'b0, word_count} + {4'd0, pad}) < 11'd512;
    end
  end

  // admit a word unless the buffer is full or a frame is being discarded
  assign full      = word_count[9];
  assign full_here = jump ? ~room : full;
  assign overflow  = write_valid & full_here & ~discarding;
  assign accept    = write_valid & ~full_here & (~discarding | write_frame_start);

  // find the head position's frame start
  assign head_frame_start = (read_pointer[5:0] == 6'd0) & frame_flag[read_pointer[8:6]];

  // The buffer is full only at a line boundary, because reads take whole
  // lines. A frame that fills it before the head has read its first line is
  // taken back to its start and dropped whole, so the frames ahead of it keep
  // their data. Otherwise the open frame at the head has filled it. The
  // distributor cuts that frame at once and every buffered word is taken
  // back, so that the flush starts before the next frame arrives.
  assign start_read    = read_line & (read_pointer[9:2] == {start_slot, 4'd0});
  assign frame_dropped = overflow & (write_frame_start | (start_pending & ~start_read));

  always_comb begin
    if (write_frame_start) begin
      back_pointer = write_pointer;
    end else if (frame_dropped) begin
      back_pointer = {start_slot, 6'd0};
    end else begin
      back_pointer = read_pointer + removed;
    end
  end

  // Skip complete lines up to the next frame start, one line every other
  // cycle. The decision is registered to keep it off the count adder. That
  // is safe because a line read in the cycle between needs an open frame or
  // a frame start at the head, and either keeps the skip from arming.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      skip_armed <= 1'b0;
    end else begin
      skip_armed <= drop & ~skip_armed & ~read_line & (word_count >= 10'd4) & ~head_frame_start;
    end
  end

  assign skip = skip_armed & ~read_line;

  // A partial read at a timeout can meet a late write to its own line. The
  // write is suppressed because that word is dropped anyway, and the macro
  // would return X for both.
  assign ram_ren = read_line | read_partial;
  assign collide = ram_ren & (target[8:2] == read_pointer[8:2]);
  assign ram_wen = accept & ~collide;

  // Decode the mask from the write pointer alone, to keep the jump off the
  // mask fan-out. A jump follows a take-back, which leaves the pointer on a
  // line boundary, so both give word 0.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      ram_wmask[16*w +: 16] = {16{write_pointer[1:0] == 2'(w)}};
    end
  end

  // On overflow the partial position is taken back, so the buffer keeps
  // whole positions only.
  assign removed = (read_line | skip) ? 10'd4 : 10'd0;

  always_comb begin
    write_pointer_next = write_pointer;
    count_change       = 10'd0 - removed;
    if (overflow) begin
      write_pointer_next = back_pointer;
      count_change       = back_pointer - write_pointer - removed;
    end else if (accept) begin
      write_pointer_next = target + 10'd1;
      count_change       = (jump ? {3'd0, pad} : 10'd0) + 10'd1 - removed;
    end else if (realign && off_slot) begin
      write_pointer_next = slot_next;
      count_change       = {3'd0, pad} - removed;
    end
  end

  // keep the pointers, the count and the discard state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 10'd0;
      read_pointer  <= 10'd0;
      word_count    <= 10'd0;
      discarding    <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer + removed;
      word_count    <= word_count + count_change;
      if (overflow) begin
        discarding <= 1'b1;
      end else if (accept) begin
        discarding <= 1'b0;
      end
    end
  end

  // Keep the slot of the latest frame start until the head reads its first
  // line. Frame starts lie at least 4 positions apart, so the frame being
  // written is always the latest one.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      start_slot    <= 4'd0;
      start_pending <= 1'b0;
    end else if (accept && write_frame_start) begin
      start_slot    <= target[9:6];
      start_pending <= 1'b1;
    end else if (frame_dropped || start_read) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      frame_flag <= 8'd0;
    end else if (accept && target[5:0] == 6'd0) begin
      frame_flag[target[8:6]] <= write_frame_start;
    end
  end

  // register each line read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      line_valid   <= 1'b0;
    end else begin
      read_pending <= ram_ren;
      line_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      line_data <= ram_rdata;
    end
  end

  ldpc_ram #(
    .DEPTH (128)
  ) u_ram (
    .clk         (clk),
    .ren         (ram_ren),
    .raddr       (read_pointer[8:2]),
    .rdata       (ram_rdata),
    .wen         (ram_wen),
    .waddr       (target[8:2]),
    .wdata       ({4{write_data}}),
    .wmask       (ram_wmask),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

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

  // A whole-line read never meets a write of its own line.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(read_line && accept && collide))
        else $error("deskew: line read and write of one line in one cycle");
      assert (!(read_line && word_count < 10'd4))
        else $error("deskew: line read of an incomplete line");
      assert (!(read_line && read_partial))
        else $error("deskew: two reads in one cycle");
      assert (!(skip_armed && read_line))
        else $error("deskew: line skip armed while the head line is read");
      assert (!(skip && start_pending && read_pointer[9:2] == {start_slot, 4'd0}))
        else $error("deskew: line skip over a pending frame start");
      assert (!overflow || write_pointer[1:0] == 2'd0)
        else $error("deskew: overflow inside a line");
      assert (!(accept && jump) || (discarding && write_pointer[1:0] == 2'd0))
        else $error("deskew: frame start off a slot boundary outside a discard");
      assert (!(accept && jump) || ({1'b0, word_count} + {4'd0, pad}) < 11'd512)
        else $error("deskew: frame start jumps into a full buffer");
      assert (!(realign && write_valid))
        else $error("deskew: write in the cycle that moves the write pointer after a timeout");
    end
  end

endmodule
