// Lane distributor

module ldpc_distributor #(
  parameter int LANE          = 0,
  parameter int RETIRE_OFFSET = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [8:0]  frame_len,
  input  logic [11:0] timeout,
  input  logic [5:0]  grid,
  input  logic        arrival,
  input  logic [9:0]  word_count,
  input  logic        head_frame_start,
  output logic        read_line,
  output logic        read_partial,
  output logic        drop,
  input  logic        overflow,
  input  logic        frame_dropped,
  input  logic        line_valid,
  input  logic [63:0] line_data,
  output logic        in_start,
  output logic        in_valid,
  output logic        in_frame,
  output logic [15:0] in_data,
  output logic [7:0]  lost,
  output logic        frame_timeout,
  output logic        idle
);

  // Decide 4 cycles ahead of the lane's grid cycle 8 * LANE, the time a
  // first line needs from its read request to in_data. at_slot is taken one
  // cycle early from the grid.
  localparam logic [5:0] SLOT_BEFORE = 6'((8 * LANE + 59) % 64);

  // After the last step the partition still retires one burst at
  // RETIRE_OFFSET, which the gather must have taken before idle.
  localparam logic [5:0] QUIET = 6'(RETIRE_OFFSET + 20);

  localparam logic [3:0] FLUSH_STEPS = 4'd8;

  // step and frame state
  logic        frame_open;
  logic        header_due;
  logic [8:0]  position;
  logic [6:0]  words_left;
  logic        fill;
  logic [1:0]  partial_left;
  logic [3:0]  flush_count;
  logic [3:0]  empty_run;
  logic [1:0]  op_wait;
  logic [11:0] timer;
  logic [5:0]  quiet;
  logic        at_slot;
  logic        expired;
  logic        following_last;

  logic        active;
  logic        flushed;
  logic        line_ready;
  logic        op_free;
  logic        step_ready;
  logic        fire;
  logic        cut_full;
  logic [1:0]  lost_add;
  logic [8:0]  next_position;
  logic        next_last;

  // decisions of this cycle
  logic        empty_step;
  logic        position_step;
  logic        odd_step;
  logic        new_frame;
  logic        cut_frame;
  logic        line_op;
  logic        partial_op;
  logic        filler_op;
  logic [2:0]  line_count;
  logic [1:0]  partial_count;

  // read and send pipeline: request, fetch, line
  logic        request_valid;
  logic        request_start;
  logic        request_frame;
  logic        request_ram;
  logic        request_held;
  logic        request_partial;
  logic [2:0]  request_count;
  logic        fetch_valid;
  logic        fetch_start;
  logic        fetch_frame;
  logic        fetch_ram;
  logic        fetch_held;
  logic [2:0]  fetch_count;
  logic        line_op_valid;
  logic        line_start;
  logic        line_frame;
  logic        line_ram;
  logic        line_held;
  logic [2:0]  send_count;
  logic [1:0]  first_index;
  logic [1:0]  send_left;
  logic [1:0]  send_index;
  logic        send_ram;

  assign active     = words_left != 7'd0;
  assign flushed    = empty_run[3];
  assign line_ready = |word_count[9:2];
  assign op_free    = op_wait == 2'd0;

  // Time out a stalled frame. The timer runs from the last arriving word, also
  // while a frame start waits for its slot, but fires only once the buffer
  // holds no complete line, so every word that arrived before the stop is sent
  // first.
  assign fire          = (active | frame_open) & ~fill & enable & ~arrival & ~line_ready & expired;
  assign frame_timeout = fire;

  // A full buffer in the open frame cuts it at once. The buffer is emptied,
  // the started position is completed with filler and the flush starts at
  // the next slot, so that the next frame finds room for the whole flush.
  assign cut_full = overflow & ~frame_dropped & enable;

  // choose the step at the lane's grid slot
  assign step_ready    = at_slot & op_free & ~active & ~fire;
  assign next_position = new_frame ? 9'd0 : position + 9'd1;
  assign next_last     = ~new_frame & following_last;

  // Look up the slot and the frame's last position a cycle ahead. A frame
  // holds at least 4 positions, so a new frame never ends at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_slot        <= 1'b0;
      following_last <= 1'b0;
    end else begin
      at_slot        <= grid == SLOT_BEFORE;
      following_last <= {1'b0, position} + 10'd2 >= {1'b0, frame_len};
    end
  end

  // A frame start that meets an open frame cuts it, and this empty step
  // begins a full flush of 8, as after a timeout. The rows just beyond a cut
  // are not absent, so with a shorter gap they would share row storage with
  // the new frame's first rows. A cut by a full buffer in this cycle takes
  // the slot as the first empty step of its flush.
  //
  // An even position starts on its first line. An odd one starts on its
  // first two words, which the even position before it read with its last
  // line and which the deskew line register still holds.
  //
  // After a frame has ended, every slot at which no position can start sends
  // an empty step until the window is flushed, so that the ended frame's
  // positions retire on time and a new frame never waits for a flush.
  always_comb begin
    empty_step    = 1'b0;
    position_step = 1'b0;
    odd_step      = 1'b0;
    new_frame     = 1'b0;
    cut_frame     = 1'b0;
    if (step_ready) begin
      if (flush_count != 4'd0 || header_due || cut_full) begin
        empty_step = 1'b1;
      end else if (enable) begin
        if (frame_open && line_ready && head_frame_start) begin
          empty_step = 1'b1;
          cut_frame  = 1'b1;
        end else if (frame_open && !position[0]) begin
          position_step = 1'b1;
          odd_step      = 1'b1;
        end else if (line_ready && head_frame_start && !frame_open && !overflow) begin
          position_step = 1'b1;
          new_frame     = 1'b1;
        end else if (line_ready && frame_open) begin
          position_step = 1'b1;
        end else if (!frame_open && !flushed) begin
          empty_step = 1'b1;
        end
      end
    end
  end

  // Stream the rest of the position, or complete it after a timeout. The
  // last line of an even position carries the next position's first two
  // words, which are not sent with it.
  assign line_op       = op_free & active & ~fill & line_ready & enable & ~cut_full;
  assign partial_op    = op_free & active & fill & (partial_left != 2'd0);
  assign filler_op     = op_free & active & fill & (partial_left == 2'd0);
  assign line_count    = (words_left < 7'd4) ? words_left[2:0] : 3'd4;
  assign partial_count = ({5'd0, word_count[1:0]} > words_left) ? words_left[1:0] : word_count[1:0];

  // drop data outside a frame up to the next frame start
  assign drop = ~frame_open & ~active & ~request_valid;

  // update the step and frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      header_due   <= 1'b0;
      position     <= 9'd0;
      words_left   <= 7'd0;
      fill         <= 1'b0;
      partial_left <= 2'd0;
      flush_count  <= 4'd0;
      empty_run    <= FLUSH_STEPS;
      op_wait      <= 2'd0;
      lost         <= 8'd0;
    end else begin
      if (op_wait != 2'd0) begin
        op_wait <= op_wait - 2'd1;
      end

      if (empty_step) begin
        op_wait <= 2'd3;
        if (!flushed) begin
          empty_run <= empty_run + 4'd1;
        end
        if (flush_count != 4'd0) begin
          flush_count <= flush_count - 4'd1;
        end else begin
          header_due <= 1'b0;
        end
        if (cut_frame) begin
          frame_open  <= 1'b0;
          flush_count <= FLUSH_STEPS - 4'd1;
        end
      end

      // An op holds the send stage for one cycle per word, so a step can
      // follow the 2-word last line of an even position 2 cycles after it.
      if (position_step) begin
        op_wait    <= odd_step ? 2'd1 : 2'd3;
        empty_run  <= 4'd0;
        words_left <= odd_step ? 7'd60 : 7'd58;
        position   <= next_position;
        frame_open <= ~next_last;
        header_due <= next_last;
      end

      if (line_op) begin
        op_wait    <= 2'(line_count - 3'd1);
        words_left <= words_left - {4'd0, line_count};
      end

      if (partial_op) begin
        op_wait      <= partial_left - 2'd1;
        words_left   <= words_left - {5'd0, partial_left};
        partial_left <= 2'd0;
        if (words_left == {5'd0, partial_left}) begin
          fill <= 1'b0;
        end
      end

      if (filler_op) begin
        op_wait    <= 2'(line_count - 3'd1);
        words_left <= words_left - {4'd0, line_count};
        if (words_left == {4'd0, line_count}) begin
          fill <= 1'b0;
        end
      end

      // A timeout completes the started position with the words already in
      // the buffer and filler, then flushes the window. A full-buffer cut
      // does the same with filler alone.
      if (fire || cut_full) begin
        frame_open  <= 1'b0;
        header_due  <= 1'b0;
        flush_count <= empty_step ? FLUSH_STEPS - 4'd1 : FLUSH_STEPS;
        if (active) begin
          fill         <= 1'b1;
          partial_left <= fire ? partial_count : 2'd0;
        end
      end

      // A disabled lane gets the same flush, with its buffered data dropped.
      if (!enable) begin
        frame_open   <= 1'b0;
        header_due   <= 1'b0;
        partial_left <= 2'd0;
        if (active && !fill) begin
          fill <= 1'b1;
        end
        if (!flushed && flush_count == 4'd0 && !empty_step) begin
          flush_count <= FLUSH_STEPS;
        end
      end

      // count frames that ended short or were dropped
      if ({1'b0, lost} + {7'd0, lost_add} > 9'h0FF) begin
        lost <= 8'hFF;
      end else begin
        lost <= lost + {6'd0, lost_add};
      end
    end
  end

  assign lost_add = {1'b0, fire | cut_frame | cut_full} + {1'b0, frame_dropped};

  // Count cycles since the last arriving word. The count starts at 1 in the
  // word's cycle, so that the registered compare fires TIMEOUT + 1 cycles
  // after it.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable || arrival) begin
      timer   <= 12'd1;
      expired <= 1'b0;
    end else begin
      if (timer != 12'hFFF) begin
        timer <= timer + 12'd1;
      end
      expired <= timer >= timeout;
    end
  end

  // request reads; tags follow the read to the line register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      fetch_valid   <= 1'b0;
      line_op_valid <= 1'b0;
    end else begin
      request_valid <= empty_step | position_step | line_op | partial_op | filler_op;
      fetch_valid   <= request_valid;
      line_op_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_start   <= empty_step | position_step;
    request_frame   <= new_frame;
    request_ram     <= (position_step & ~odd_step) | line_op | partial_op;
    request_held    <= odd_step;
    request_partial <= partial_op;
    if (empty_step) begin
      request_count <= 3'd0;
    end else if (odd_step) begin
      request_count <= 3'd2;
    end else if (partial_op) begin
      request_count <= {1'b0, partial_left};
    end else if (filler_op || line_op) begin
      request_count <= line_count;
    end else begin
      request_count <= 3'd4;
    end
    fetch_start <= request_start;
    fetch_frame <= request_frame;
    fetch_ram   <= request_ram;
    fetch_held  <= request_held;
    fetch_count <= request_count;
    line_start  <= fetch_start;
    line_frame  <= fetch_frame;
    line_ram    <= fetch_ram;
    line_held   <= fetch_held;
    send_count  <= fetch_count;
  end

  assign read_line    = request_valid & request_ram & ~request_partial;
  assign read_partial = request_valid & request_ram & request_partial;

  // Send each line as words, one a cycle. A held op sends the upper two words
  // of the line read last.
  assign first_index = line_held ? 2'd2 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_start   <= 1'b0;
      in_frame   <= 1'b0;
      in_valid   <= 1'b0;
      send_left  <= 2'd0;
      send_index <= 2'd0;
      send_ram   <= 1'b0;
    end else begin
      in_start <= line_op_valid & line_start;
      in_frame <= line_op_valid & line_start & line_frame;
      if (line_op_valid) begin
        in_valid   <= send_count != 3'd0;
        send_left  <= (send_count == 3'd0) ? 2'd0 : 2'(send_count - 3'd1);
        send_index <= first_index + 2'd1;
        send_ram   <= line_ram | line_held;
      end else begin
        in_valid <= send_left != 2'd0;
        if (send_left != 2'd0) begin
          send_left  <= send_left - 2'd1;
          send_index <= send_index + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_data <= 16'd0;
    end else if (line_op_valid) begin
      in_data <= ((line_ram || line_held) && send_count != 3'd0) ? line_data[16*first_index +: 16] : 16'd0;
    end else begin
      in_data <= (send_ram && send_left != 2'd0) ? line_data[16*send_index +: 16] : 16'd0;
    end
  end

  // report idle once flushed and the last burst is gathered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= QUIET;
    end else if (empty_step || position_step) begin
      quiet <= 6'd0;
    end else if (quiet != QUIET) begin
      quiet <= quiet + 6'd1;
    end
  end

  assign idle = flushed & ~active & (flush_count == 4'd0) & (quiet == QUIET);

  // check the partition's input rules
  logic [6:0] since_start;
  logic [6:0] words_sent;
  logic       position_open;
  logic       held_ready;

  // Track that the last line read is the last line of an even position. It
  // is taken at the request, because an odd step can follow that read so
  // closely that the position has already moved on at its line stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_ready <= 1'b0;
    end else if (request_valid && request_ram) begin
      held_ready <= !request_partial && request_count == 3'd2 && position[0] == 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start   <= 7'd64;
      words_sent    <= 7'd0;
      position_open <= 1'b0;
    end else begin
      if (in_start) begin
        since_start   <= 7'd1;
        words_sent    <= {6'd0, in_valid};
        position_open <= in_valid;
      end else begin
        if (since_start != 7'd127) begin
          since_start <= since_start + 7'd1;
        end
        if (in_valid) begin
          words_sent <= words_sent + 7'd1;
        end
      end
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
      assert (!in_start || grid == 6'(8 * LANE))
        else $error("distributor %0d: in_start off its grid cycle", LANE);
      assert (!in_start || since_start >= 7'd64)
        else $error("distributor %0d: in_start within 64 cycles of the last", LANE);
      assert (!in_start || !position_open || words_sent == 7'd62)
        else $error("distributor %0d: in_start before 62 words of the position", LANE);
      assert (!in_valid || in_start || position_open)
        else $error("distributor %0d: word outside a position step", LANE);
      assert (!(in_valid && !in_start && words_sent >= 7'd62))
        else $error("distributor %0d: more than 62 words in a position", LANE);
      assert (!line_op_valid || (line_ram == line_valid))
        else $error("distributor %0d: line read out of step", LANE);
      assert (!cut_full || frame_open)
        else $error("distributor %0d: full buffer with no open frame and no frame start pending", LANE);
      assert (!(request_valid && request_held) || held_ready)
        else $error("distributor %0d: odd position without the words of the even one before", LANE);
    end
  end

endmodule
