// Window controller

module ldpc_window_control
  import ldpc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // step input
  input  logic                     in_start,
  input  logic                     in_valid,
  input  logic                     in_frame,
  input  logic [15:0]              in_data,

  // configuration
  input  logic                     cfg_freeze_en,
  input  logic [3:0]               cfg_freeze_level,
  input  logic [3:0]               cfg_mark_level,
  input  logic [8:0]               cfg_frame_len,
  input  logic                     bist_start,

  // registered reset and BIST start for the rest of the partition
  output logic                     reset_n,
  output logic                     bist_start_q,

  // sweep reads at the address stage
  output logic                     read_enable,
  output logic [6:0]               message_read_address,
  output logic [5:0]               bit_read_address,

  // channel writes from the stream
  output logic                     channel_write_enable,
  output logic [5:0]               channel_write_address,
  output logic [63:0]              channel_write_mask,
  output logic [63:0]              channel_dec_data,
  output logic [63:0]              channel_rel_data,

  // read stage
  output logic [2:0]               read_column,
  output logic                     front_shift,
  output logic [EDGES*COLUMNS-1:0] forward_select,
  output logic                     first_sweep,

  // lane stage
  output logic                     known_zero,
  output logic                     punctured,
  output logic                     rows_ok,
  output logic                     keep_flag,
  output logic                     freeze_en,
  output logic [3:0]               freeze_level,
  output logic [3:0]               mark_level,

  // write stage
  output logic                     write_enable,
  output logic [6:0]               message_write_address,
  output logic [5:0]               bit_write_address,
  output logic [EDGES*COLUMNS-1:0] inverse_select,
  output logic [2:0]               merge_column,
  output logic                     accumulate,
  output logic                     step_first,
  output logic                     row_shift,
  output logic                     use_base,
  output logic                     base_capture,

  // retire burst
  output logic                     out_valid,
  output logic                     out_start,
  output logic                     out_frame
);

  // port registers
  logic                               start_q;
  logic                               valid_q;
  logic                               frame_q;
  logic [15:0]                        data_q;
  logic                               cfg_freeze_en_q;
  logic [3:0]                         cfg_freeze_level_q;
  logic [3:0]                         cfg_mark_level_q;
  logic [INDEX_BITS-1:0]              cfg_frame_len_q;

  // step state
  logic                               running;
  logic [5:0]                         sweep;
  logic [2:0]                         ring;
  logic [2:0]                         oldest;
  logic                               bank;
  logic [INDEX_BITS-1:0]              frame_len;
  logic                               step_freeze_en;
  logic [3:0]                         step_freeze_level;
  logic [3:0]                         step_mark_level;
  logic                               incoming_present;
  logic                               incoming_first;
  logic [SLOTS-1:0]                   present;
  logic [SLOTS-1:0][INDEX_BITS-1:0]   index;
  logic [INDEX_BITS-1:0]              last_index;
  logic [INDEX_BITS-1:0]              incoming_index;
  logic                               slot_update;

  // address formation
  logic [2:0]                         position;
  logic [2:0]                         column;
  logic [EDGES-1:0][2:0]              row_slot;
  logic [EDGES-1:0][2:0]              row_slot_next;
  logic [EDGES-1:0]                   row_present;
  logic [EDGES-1:0]                   absent;
  logic                               slot_present;
  logic [INDEX_BITS-1:0]              slot_index;
  logic                               fill;

  // address stage
  logic                               a_run;
  logic                               a_present;
  logic [2:0]                         a_position;
  logic [2:0]                         a_column;
  logic [2:0]                         a_slot;
  logic                               a_bank;
  logic [EDGES-1:0]                   a_mask;
  logic [EDGES-1:0]                   a_merge;
  logic                               a_rows_ok;
  logic                               a_known_zero;
  logic                               a_frame_first;
  logic                               a_base;

  // read stage
  logic                               r_run;
  logic                               r_present;
  logic [2:0]                         r_position;
  logic [2:0]                         r_column;
  logic [2:0]                         r_slot;
  logic                               r_bank;
  logic [EDGES-1:0]                   r_merge;
  logic                               r_rows_ok;
  logic                               r_known_zero;
  logic                               r_frame_first;
  logic                               r_base;

  // lane stage
  logic                               l_run;
  logic                               l_present;
  logic [2:0]                         l_position;
  logic [2:0]                         l_column;
  logic [2:0]                         l_slot;
  logic                               l_bank;
  logic [EDGES-1:0]                   l_merge;
  logic                               l_frame_first;
  logic                               l_base;

  // write stage
  logic                               w_run;
  logic [2:0]                         w_position;
  logic [2:0]                         w_slot;
  logic                               w_bank;

  // stream
  logic                               open;
  logic [5:0]                         word;
  logic [2:0]                         stream_slot;
  logic                               word_valid;
  logic [5:0]                         word_index;
  logic [3:0]                         stream_valid;
  logic [3:0][15:0]                   stream_data;
  logic [3:0][5:0]                    stream_index;
  logic [3:0][2:0]                    stream_slot_q;

  // register the step input, the configuration and the reset
  // The port registers take rst_n itself, so that a step or a BIST start in the
  // first cycle after reset is still caught. Everything else resets from reset_n.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_n      <= 1'b0;
      start_q      <= 1'b0;
      valid_q      <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      reset_n      <= 1'b1;
      start_q      <= in_start;
      valid_q      <= in_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    frame_q            <= in_frame;
    data_q             <= in_data;
    cfg_freeze_en_q    <= cfg_freeze_en;
    cfg_freeze_level_q <= cfg_freeze_level;
    cfg_mark_level_q   <= cfg_mark_level;
    cfg_frame_len_q    <= cfg_frame_len;
  end

  // count the sweep cycles of each step
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      sweep   <= '0;
      ring    <= '0;
      oldest  <= '0;
      bank    <= 1'b0;
    end else if (start_q) begin
      running <= 1'b1;
      sweep   <= '0;
      ring    <= ring + 3'd1;
      oldest  <= ring;
      bank    <= ~bank;
    end else if (running) begin
      sweep <= sweep + 6'd1;
      if (sweep == 6'd63) begin
        running <= 1'b0;
      end
    end
  end

  // keep the configuration and the incoming position of in_start for the step
  always_ff @(posedge clk) begin
    if (start_q) begin
      frame_len         <= cfg_frame_len_q;
      step_freeze_en    <= cfg_freeze_en_q;
      step_freeze_level <= cfg_freeze_level_q;
      step_mark_level   <= cfg_mark_level_q;
      incoming_present  <= valid_q;
      incoming_first    <= frame_q;
    end
  end

  // hand the retiring slot to the incoming position once position 0 is addressed
  assign slot_update    = running & (sweep == 6'd8);
  assign incoming_index = incoming_first ? '0 : last_index + 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      present <= '0;
    end else if (slot_update) begin
      present[oldest] <= incoming_present;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_update && incoming_present) begin
      index[oldest] <= incoming_index;
      last_index    <= incoming_index;
    end
  end

  // step the slots of the swept position and its two successors
  assign position = sweep[5:3];
  assign column   = sweep[2:0];

  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      row_slot_next[e] = start_q ? ring + 3'(e) : row_slot[e] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_slot <= '0;
    end else if (start_q || (running && column == 3'd7)) begin
      row_slot <= row_slot_next;
    end
  end

  // look up the swept position and its three rows
  // Rows 7 and up are never valid, because their newest member has not been swept.
  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      row_present[e] = ({1'b0, position} + 4'(e) <= 4'd6) & present[row_slot[e]];
      absent[e]      = {1'b0, slot_index} >= {1'b0, frame_len} - 10'(e);
    end
  end

  assign slot_present = present[row_slot[0]];
  assign slot_index   = index[row_slot[0]];

  // find the fill columns past the payload
  assign fill = (slot_index > INDEX_BITS'(FILL_POSITION)) |
                ((slot_index == INDEX_BITS'(FILL_POSITION)) & (column >= 3'(FILL_COLUMN)));

  // address stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_run     <= 1'b0;
      a_present <= 1'b0;
    end else begin
      a_run     <= running;
      a_present <= running & slot_present;
    end
  end

  always_ff @(posedge clk) begin
    a_position    <= position;
    a_column      <= column;
    a_slot        <= row_slot[0];
    a_bank        <= bank;
    a_mask        <= row_present & ~absent;
    a_merge       <= ~absent;
    a_rows_ok     <= &(row_present | absent);
    a_known_zero  <= (absent[2] | fill) & (column != 3'd7);
    a_frame_first <= slot_index == '0;
    a_base        <= slot_present & (slot_index != '0);
  end

  // read the bank that the previous step wrote
  assign read_enable          = a_present;
  assign message_read_address = {~a_bank, a_slot, a_column};
  assign bit_read_address     = {a_slot, a_column};

  // read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_run       <= 1'b0;
      r_present   <= 1'b0;
      front_shift <= 1'b0;
    end else begin
      r_run       <= a_run;
      r_present   <= a_present;
      front_shift <= a_run & (a_column == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    r_position    <= a_position;
    r_column      <= a_column;
    r_slot        <= a_slot;
    r_bank        <= a_bank;
    r_merge       <= a_merge;
    r_rows_ok     <= a_rows_ok;
    r_known_zero  <= a_known_zero;
    r_frame_first <= a_frame_first;
    r_base        <= a_base;
    first_sweep   <= a_position == 3'd7;
    for (int e = 0; e < EDGES; e++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        forward_select[COLUMNS*e + c] <= a_mask[e] & (a_column == 3'(c));
      end
    end
  end

  assign read_column = r_column;

  // lane stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l_run     <= 1'b0;
      l_present <= 1'b0;
    end else begin
      l_run     <= r_run;
      l_present <= r_present;
    end
  end

  always_ff @(posedge clk) begin
    l_position    <= r_position;
    l_column      <= r_column;
    l_slot        <= r_slot;
    l_bank        <= r_bank;
    l_merge       <= r_merge;
    l_frame_first <= r_frame_first;
    l_base        <= r_base;
    known_zero    <= r_known_zero;
    punctured     <= r_column == 3'(PUNCTURED_COLUMN);
    rows_ok       <= r_rows_ok;
    keep_flag     <= ~r_known_zero & (r_position != 3'd0);
  end

  // Copy the thresholds when the step's first column enters the lanes, because
  // the last columns of a step are still in the lanes after the next in_start.
  always_ff @(posedge clk) begin
    if (r_run && r_position == 3'd0 && r_column == 3'd0) begin
      freeze_en    <= step_freeze_en;
      freeze_level <= step_freeze_level;
      mark_level   <= step_mark_level;
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_run        <= 1'b0;
      write_enable <= 1'b0;
      step_first   <= 1'b0;
      out_valid    <= 1'b0;
      out_start    <= 1'b0;
      out_frame    <= 1'b0;
    end else begin
      w_run        <= l_run;
      write_enable <= l_present;
      step_first   <= l_run & (l_position == 3'd0) & (l_column == 3'd0);
      out_valid    <= l_present & (l_position == 3'd0);
      out_start    <= l_present & (l_position == 3'd0) & (l_column == 3'd0);
      out_frame    <= l_present & (l_position == 3'd0) & (l_column == 3'd0) & l_frame_first;
    end
  end

  always_ff @(posedge clk) begin
    w_position   <= l_position;
    merge_column <= l_column;
    w_slot       <= l_slot;
    w_bank       <= l_bank;
    use_base     <= l_base;
    for (int e = 0; e < EDGES; e++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        inverse_select[COLUMNS*e + c] <= l_present & l_merge[e] & (l_column == 3'(c));
      end
    end
  end

  assign message_write_address = {w_bank, w_slot, merge_column};
  assign bit_write_address     = {w_slot, merge_column};

  // move the accumulating rows and the back of the chain after each position
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_shift    <= 1'b0;
      base_capture <= 1'b0;
    end else begin
      row_shift    <= w_run & (merge_column == 3'd7);
      base_capture <= w_run & (merge_column == 3'd7) & (w_position == 3'd0);
    end
  end

  assign accumulate = w_run | row_shift;

  // count the words of the incoming position
  assign word_valid = valid_q & (start_q | open);
  assign word_index = start_q ? 6'd0 : word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= 1'b0;
      word <= '0;
    end else if (word_valid) begin
      open <= word_index != 6'(WORDS - 1);
      word <= word_index + 6'd1;
    end else if (start_q) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      stream_slot <= ring;
    end
  end

  // Delay each word by four more cycles, so that the step's first write falls two
  // cycles after the retire sweep has read column 0 of the same slot.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_valid <= '0;
    end else begin
      stream_valid <= {stream_valid[2:0], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    stream_data[0]   <= data_q;
    stream_index[0]  <= word_index;
    stream_slot_q[0] <= start_q ? ring : stream_slot;
    for (int s = 1; s < 4; s++) begin
      stream_data[s]   <= stream_data[s - 1];
      stream_index[s]  <= stream_index[s - 1];
      stream_slot_q[s] <= stream_slot_q[s - 1];
    end
  end

  // write one byte of each channel word
  assign channel_write_enable  = stream_valid[3];
  assign channel_write_address = {stream_slot_q[3], stream_index[3][5:3]};
  assign channel_write_mask    = 64'hFF << {stream_index[3][2:0], 3'b000};
  assign channel_dec_data      = {8{stream_data[3][7:0]}};
  assign channel_rel_data      = {8{stream_data[3][15:8]}};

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

  // check the step spacing one cycle after the ports
  property start_spacing;
    @(posedge clk) disable iff (!rst_n || !reset_n || !checks_armed) start_q |-> (!running || sweep == 6'd63) && !open;
  endproperty

  property words_in_position;
    @(posedge clk) disable iff (!rst_n || !reset_n || !checks_armed) (valid_q && !start_q) |-> open;
  endproperty

  // Rows are stored by window position, so a frame's positions must come in
  // consecutive steps, and a new frame may start only where no edge of the
  // previous positions reaches its rows.
  property frame_order;
    @(posedge clk) disable iff (!rst_n || !reset_n || !checks_armed) (slot_update && incoming_present) |->
      (incoming_index < frame_len) &&
      (incoming_first ?
        (!present[oldest - 3'd1] || {1'b0, index[oldest - 3'd1]} + 10'd1 >= {1'b0, frame_len}) &&
        (!present[oldest - 3'd2] || {1'b0, index[oldest - 3'd2]} + 10'd2 >= {1'b0, frame_len}) :
        present[oldest - 3'd1]);
  endproperty

  // The accumulating rows hold through their data path alone, so no merge
  // control may be active while their clock gate is closed.
  property merge_idle;
    @(posedge clk) disable iff (!rst_n || !reset_n || !checks_armed) !accumulate |-> !step_first && !row_shift && inverse_select == '0;
  endproperty

  assert property (merge_idle);
  assert property (start_spacing);
  assert property (words_in_position);
  assert property (frame_order);

endmodule
