// BIST controller

module ldpc_bist_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         lanes_idle,
  output logic         busy,
  output logic         done,
  output logic         refused,
  output logic [29:0]  fail,
  output logic         window_bist_start,
  input  logic [3:0]   window_bist_busy,
  input  logic [23:0]  window_bist_fail,
  output logic         bist_active,
  output logic         bist_ren,
  output logic [6:0]   bist_raddr,
  output logic         bist_wen,
  output logic [6:0]   bist_waddr,
  output logic [63:0]  bist_wdata,
  input  logic [383:0] rdata
);

  logic       accept;
  logic       refuse;
  logic       march_busy;
  logic [5:0] march_fail;
  logic       finished;

  // judge a start
  assign accept = start & ~busy & lanes_idle;
  assign refuse = start & ~busy & ~lanes_idle;

  // The partitions start a cycle after the top engine and raise their busy
  // long before its 1,282-cycle run ends, so the top engine's busy covers the
  // gap before theirs rises.
  assign finished = ~march_busy & ~(|window_bist_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy              <= 1'b0;
      done              <= 1'b0;
      refused           <= 1'b0;
      window_bist_start <= 1'b0;
    end else begin
      window_bist_start <= accept;
      if (accept) begin
        busy    <= 1'b1;
        done    <= 1'b0;
        refused <= 1'b0;
      end else if (refuse) begin
        refused <= 1'b1;
      end else if (busy && finished) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  ldpc_march #(
    .COUNT  (6),
    .DEPTHS ({6{8'd128}})
  ) u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (accept),
    .busy        (march_busy),
    .fail        (march_fail),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .rdata       (rdata)
  );

  // collect the fails in register order
  assign fail = {window_bist_fail, march_fail};

endmodule
