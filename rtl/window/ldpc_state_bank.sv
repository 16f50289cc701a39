// Clock-gated state register

module ldpc_state_bank #(
  parameter int WIDTH = 640
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             force_open,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .force_open  (force_open),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (enable) begin
      q <= d;
    end
  end

endmodule
