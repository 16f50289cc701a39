// Forward cyclic shifter, check order to lane order

module ldpc_forward_shifter
  import ldpc_pkg::*;
(
  input  logic [EDGES*LANES*3-1:0] check_messages,
  input  logic [EDGES*COLUMNS-1:0] select,
  output logic [EDGES*LANES*3-1:0] lane_messages
);

  // Lane j of edge e takes check (j + S[e][c]) of the selected column c. A
  // message is {par, magnitude}, and with no select active the lane reads zero.
  always_comb begin
    lane_messages = '0;
    for (int e = 0; e < EDGES; e++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int j = 0; j < LANES; j++) begin
          int k;
          k = check_of(e, c, j);
          lane_messages[3*(LANES*e + j) +: 3] |= {3{select[COLUMNS*e + c]}} & check_messages[3*(LANES*e + k) +: 3];
        end
      end
    end
  end

endmodule
