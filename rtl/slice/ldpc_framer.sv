// Lane framer

module ldpc_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [8:0]  frame_len,
  input  logic        frame_timeout,
  input  logic        dm_valid,
  input  logic [15:0] dm_data,
  output logic        write_valid,
  output logic [15:0] write_data,
  output logic        write_frame_start,
  output logic        in_sync
);

  // Alignment word decisions: 0xF6, 0xF6, 0x28, 0x28
  localparam logic [7:0] FAW_HIGH = 8'hF6;
  localparam logic [7:0] FAW_LOW  = 8'h28;

  // Bit errors of one byte, saturated at 4 since a match allows 3 in all
  function automatic logic [2:0] distance(input logic [7:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int b = 0; b < 8; b++) begin
      count = count + {3'd0, bits[b]};
    end
    distance = (count > 4'd4) ? 3'd4 : count[2:0];
  endfunction

  function automatic logic [2:0] saturate(input logic [4:0] value);
    saturate = (value > 5'd4) ? 3'd4 : value[2:0];
  endfunction

  logic        port_valid;
  logic [15:0] port_data;

  logic        word_valid;
  logic [15:0] word_data;
  logic [2:0]  word_error_high;
  logic [2:0]  word_error_low;

  logic [2:0]  window_errors;
  logic [2:0]  high_last;
  logic [2:0]  high_before;
  logic [3:0]  match_errors;
  logic        faw_match;

  logic        header;
  logic        fill;
  logic [5:0]  word;
  logic [5:0]  word_last;
  logic [5:0]  fill_last;
  logic [8:0]  position;
  logic [1:0]  misses;
  logic        last_position;

  // register the demapper port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= dm_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= dm_data;
  end

  // count each word's errors against both alignment bytes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data       <= port_data;
    word_error_high <= distance(port_data[7:0] ^ FAW_HIGH);
    word_error_low  <= distance(port_data[7:0] ^ FAW_LOW);
  end

  // Slide the alignment window over every valid word. window_errors holds
  // the errors of the three words before this one, so a match needs one add.
  assign match_errors = {1'b0, window_errors} + {1'b0, word_error_low};
  assign faw_match    = match_errors <= 4'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_errors <= 3'd4;
      high_last     <= 3'd4;
      high_before   <= 3'd4;
    end else if (word_valid) begin
      window_errors <= saturate({2'd0, high_before} + {2'd0, high_last} + {2'd0, word_error_low});
      high_before   <= high_last;
      high_last     <= word_error_high;
    end
  end

  // Compare the position with the frame length a cycle ahead, since it
  // changes only at the end of a position. The fill after position T-1 is
  // (2T) mod 64 words, which makes the frame's data whole 64-word blocks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_position <= 1'b0;
      fill_last     <= 6'd63;
    end else begin
      last_position <= {1'b0, position} + 10'd1 >= {1'b0, frame_len};
      fill_last     <= {frame_len[4:0], 1'b0} - 6'd1;
    end
  end

  assign word_last = header ? 6'd63 : (fill ? fill_last : 6'd61);

  // Hunt, then follow the frame. A timeout has ended the frame, so the lane
  // hunts again for whatever comes next.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      in_sync  <= 1'b0;
      header   <= 1'b1;
      fill     <= 1'b0;
      word     <= 6'd0;
      position <= 9'd0;
      misses   <= 2'd0;
    end else if (frame_timeout) begin
      in_sync <= 1'b0;
    end else if (word_valid) begin
      if (!in_sync) begin
        if (faw_match) begin
          in_sync <= 1'b1;
          header  <= 1'b1;
          fill    <= 1'b0;
          word    <= 6'd4;
          misses  <= 2'd0;
        end
      end else begin
        word <= word + 6'd1;

        // check the alignment word of each later header
        if (header && word == 6'd3) begin
          if (faw_match) begin
            misses <= 2'd0;
          end else if (misses == 2'd2) begin
            in_sync <= 1'b0;
          end else begin
            misses <= misses + 2'd1;
          end
        end

        // step from the header to the positions, the fill and back
        if (word == word_last) begin
          word <= 6'd0;
          if (header) begin
            header   <= 1'b0;
            position <= 9'd0;
          end else if (fill) begin
            fill   <= 1'b0;
            header <= 1'b1;
          end else if (!last_position) begin
            position <= position + 9'd1;
          end else if (frame_len[4:0] != 5'd0) begin
            fill <= 1'b1;
          end else begin
            header <= 1'b1;
          end
        end
      end
    end
  end

  // Write the position and fill words to the deskew buffer. The word behind
  // a timeout belongs to the ended frame and is not written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_valid & in_sync & ~header & enable & ~frame_timeout;
    end
  end

  always_ff @(posedge clk) begin
    write_data        <= word_data;
    write_frame_start <= ~fill && (position == 9'd0) && (word == 6'd0);
  end

endmodule
