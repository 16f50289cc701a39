// Lane skew monitor

module ldpc_skew_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] frame_len,
  input  logic [3:0] frame_start,
  input  logic [3:0] in_sync,
  output logic [3:0] skew
);

  // Each lane counts the cycles since its latest frame start modulo the frame
  // time F = (T + 1) * 64. Lane l is near lane 0 when the count of the other
  // lane, taken at either start, is within 64 of 0 modulo F, so only
  // equality and short compares are needed.
  localparam logic [6:0] BOUND = 7'd64;

  logic [14:0] frame_last;
  logic [14:0] high_from;
  logic [14:0] since [4];
  logic [3:0]  high;
  logic [3:0]  near;
  logic [3:0]  near_lane;

  // register F - 1 and F - 65
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_last <= 15'h7FFF;
      high_from  <= 15'h7FFF;
    end else begin
      frame_last <= {frame_len, 6'h3F};
      high_from  <= {frame_len - 9'd1, 6'h3F};
    end
  end

  for (genvar l = 0; l < 4; l++) begin : lane

    // count the cycles since the latest frame start, modulo F
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        since[l] <= 15'd0;
        high[l]  <= 1'b0;
      end else if (frame_start[l]) begin
        since[l] <= 15'd1;
        high[l]  <= 1'b0;
      end else if (since[l] == frame_last) begin
        since[l] <= 15'd0;
        high[l]  <= 1'b0;
      end else begin
        since[l] <= since[l] + 15'd1;
        if (since[l] == high_from) begin
          high[l] <= 1'b1;
        end
      end
    end

    assign near[l] = high[l] | ((since[l][14:7] == 8'd0) & (since[l][6:0] <= BOUND));
  end

  assign near_lane[0] = 1'b1;

  // compare each lane with lane 0 at either start
  for (genvar l = 1; l < 4; l++) begin : compare
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_lane[l] <= 1'b1;
      end else if (frame_start[l]) begin
        near_lane[l] <= frame_start[0] | near[0];
      end else if (frame_start[0]) begin
        near_lane[l] <= near[l];
      end
    end
  end

  // report only lanes that are in frame sync with lane 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew <= 4'd0;
    end else begin
      skew <= ~near_lane & in_sync & {4{in_sync[0]}};
    end
  end

endmodule
