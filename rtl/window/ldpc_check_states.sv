// Check-node state units

module ldpc_check_states
  import ldpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       force_open,
  input  logic                       test_enable,

  // read stage, check-to-variable messages in check order
  input  logic [2:0]                 read_column,
  input  logic                       front_shift,
  output logic [EDGES*LANES*3-1:0]   check_messages,

  // write stage, variable-to-check messages {sign, inverted magnitude} in check order
  input  logic [EDGES*LANES*3-1:0]   merge_messages,
  input  logic [2:0]                 merge_column,
  input  logic                       accumulate,
  input  logic                       step_first,
  input  logic                       row_shift,
  input  logic                       use_base,
  input  logic                       base_capture
);

  localparam int COMPLETE_ROWS = 7;
  localparam logic [STATE_BITS-1:0] EMPTY = {1'b0, 5'd31, 2'd3, 2'd3};

  // Complete rows form a chain that moves one row per position, so edge e always
  // reads row e and no row select is needed. Rows 0..2 move at the read stage and
  // rows 3..6 at the write stage, when row 6 takes the row that has just finished
  // accumulating.
  logic [COMPLETE_ROWS-1:0][ROW_BITS-1:0] complete;
  logic [COMPLETE_ROWS-1:0][ROW_BITS-1:0] complete_d;
  logic [1:0][ROW_BITS-1:0]               base;
  logic [EDGES-1:0][ROW_BITS-1:0]         accumulating;
  logic [EDGES-1:0][ROW_BITS-1:0]         accumulating_d;
  logic [EDGES-1:0][ROW_BITS-1:0]         source;
  logic                                   accumulating_clk;

  // form messages from the rows of the previous sweep
  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      for (int k = 0; k < LANES; k++) begin
        logic [STATE_BITS-1:0] state;
        logic                  own;
        state = complete[e][STATE_BITS*k +: STATE_BITS];
        own   = state[8:4] == {2'(e), read_column};
        check_messages[3*(LANES*e + k) +: 3] = {state[9], own ? state[3:2] : state[1:0]};
      end
    end
  end

  // move the chain
  always_comb begin
    for (int r = 0; r < COMPLETE_ROWS - 1; r++) begin
      complete_d[r] = complete[r + 1];
    end
    complete_d[COMPLETE_ROWS-1] = accumulating[0];
  end

  for (genvar r = 0; r < COMPLETE_ROWS; r++) begin : complete_row
    ldpc_state_bank #(
      .WIDTH (ROW_BITS)
    ) u_bank (
      .clk         (clk),
      .enable      (r < EDGES ? front_shift : row_shift),
      .force_open  (force_open),
      .test_enable (test_enable),
      .d           (complete_d[r]),
      .q           (complete[r])
    );
  end

  // keep the rows of retired members
  for (genvar b = 0; b < 2; b++) begin : base_row
    ldpc_state_bank #(
      .WIDTH (ROW_BITS)
    ) u_bank (
      .clk         (clk),
      .enable      (base_capture),
      .force_open  (force_open),
      .test_enable (test_enable),
      .d           (accumulating[b + 1]),
      .q           (base[b])
    );
  end

  // pick each accumulating row's source
  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      for (int k = 0; k < LANES; k++) begin
        logic [STATE_BITS-1:0] start;
        logic [STATE_BITS-1:0] next;
        start = (e < 2 && use_base) ? base[e < 2 ? e : 0][STATE_BITS*k +: STATE_BITS] : EMPTY;
        next  = (e < 2) ? accumulating[e < 2 ? e + 1 : 0][STATE_BITS*k +: STATE_BITS] : EMPTY;
        if (step_first) begin
          source[e][STATE_BITS*k +: STATE_BITS] = start;
        end else if (row_shift) begin
          source[e][STATE_BITS*k +: STATE_BITS] = next;
        end else begin
          source[e][STATE_BITS*k +: STATE_BITS] = accumulating[e][STATE_BITS*k +: STATE_BITS];
        end
      end
    end
  end

  // merge one member per row and check
  // A message without a select arrives as magnitude 3 and sign 0, which leaves
  // the state as it was, so the register holds when accumulate is low.
  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      for (int k = 0; k < LANES; k++) begin
        logic [STATE_BITS-1:0] state;
        logic [1:0]            magnitude;
        logic                  sign;
        logic                  below1;
        logic                  below2;
        state     = source[e][STATE_BITS*k +: STATE_BITS];
        magnitude = ~merge_messages[3*(LANES*e + k) +: 2];
        sign      = merge_messages[3*(LANES*e + k) + 2];
        below1    = magnitude < state[1:0];
        below2    = ~below1 & (magnitude < state[3:2]);
        accumulating_d[e][STATE_BITS*k +: STATE_BITS] = {
          state[9] ^ sign,
          below1 ? {2'(e), merge_column} : state[8:4],
          below1 ? state[1:0] : (below2 ? magnitude : state[3:2]),
          below1 ? magnitude : state[1:0]
        };
      end
    end
  end

  ldpc_clock_gate u_accumulating_gate (
    .clk         (clk),
    .enable      (accumulate),
    .force_open  (force_open),
    .test_enable (test_enable),
    .gated_clk   (accumulating_clk)
  );

  always_ff @(posedge accumulating_clk) begin
    accumulating <= accumulating_d;
  end

  // check the hold of the accumulating rows
  property accumulating_holds;
    @(posedge clk) (!accumulate && !step_first && !row_shift && merge_messages == '0) |-> accumulating_d === accumulating;
  endproperty

  assert property (accumulating_holds);

endmodule
