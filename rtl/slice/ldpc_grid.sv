// Step grid counter

module ldpc_grid (
  input  logic       clk,
  input  logic       rst_n,
  output logic [5:0] grid,
  output logic       grid_start
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid <= 6'd0;
    end else begin
      grid <= grid + 6'd1;
    end
  end

  assign grid_start = grid == 6'd0;

endmodule
