// Lane skew monitor

module ldpc_skew_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] frame_start,
  input  logic [3:0] in_sync,
  output logic [3:0] skew
);

  // Lane l is near lane 0 when a frame start of either lane has one of the
  // other lane within 64 cycles before or after it. The measure needs no
  // frame time, so it holds for any frame period. A frame lasts at least
  // 320 cycles, so a start has at most one partner.
  localparam logic [6:0] BOUND = 7'd64;
  localparam logic [6:0] LONG  = 7'h7F;

  logic [6:0] since [4];
  logic [3:0] recent;
  logic [3:0] near_lane;
  logic [3:1] lane_open;
  logic [3:1] first_open;

  // count the cycles since the latest frame start, saturating
  for (genvar l = 0; l < 4; l++) begin : lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        since[l] <= LONG;
      end else if (frame_start[l]) begin
        since[l] <= 7'd1;
      end else if (since[l] != LONG) begin
        since[l] <= since[l] + 7'd1;
      end
    end

    assign recent[l] = frame_start[l] | (since[l] <= BOUND);
  end

  assign near_lane[0] = 1'b1;

  // Pair each start with one of the other lane. A start that finds none in
  // the 64 cycles before it stays open, and clears the bit if none follows
  // within 64 cycles.
  for (genvar l = 1; l < 4; l++) begin : compare
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_lane[l]  <= 1'b1;
        lane_open[l]  <= 1'b0;
        first_open[l] <= 1'b0;
      end else if ((frame_start[l] && recent[0]) || (frame_start[0] && recent[l])) begin
        near_lane[l]  <= 1'b1;
        lane_open[l]  <= 1'b0;
        first_open[l] <= 1'b0;
      end else begin
        if (frame_start[l]) begin
          lane_open[l] <= 1'b1;
        end else if (lane_open[l] && since[l] == BOUND) begin
          near_lane[l] <= 1'b0;
          lane_open[l] <= 1'b0;
        end
        if (frame_start[0]) begin
          first_open[l] <= 1'b1;
        end else if (first_open[l] && since[0] == BOUND) begin
          near_lane[l]  <= 1'b0;
          first_open[l] <= 1'b0;
        end
      end
    end
  end

  // Report only lanes in frame sync with lane 0. The bit follows in_sync in
  // the same cycle, so a status copy never shows skew beside a lane out of sync.
  assign skew = ~near_lane & in_sync & {4{in_sync[0]}};

endmodule
