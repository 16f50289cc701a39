// Inverse cyclic shifter, lane order to check order

module ldpc_inverse_shifter
  import ldpc_pkg::*;
(
  input  logic [EDGES*LANES*3-1:0] lane_messages,
  input  logic [EDGES*COLUMNS-1:0] select,
  output logic [EDGES*LANES*3-1:0] check_messages
);

  // Check (j + S[e][c]) of edge e takes lane j of the selected column c.
  always_comb begin
    check_messages = '0;
    for (int e = 0; e < EDGES; e++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int j = 0; j < LANES; j++) begin
          int k;
          k = check_of(e, c, j);
          check_messages[3*(LANES*e + k) +: 3] |= {3{select[COLUMNS*e + c]}} & lane_messages[3*(LANES*e + j) +: 3];
        end
      end
    end
  end

endmodule
