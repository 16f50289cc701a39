// Code and window constants

package ldpc_pkg;

  // code geometry, one whole circulant column a cycle
  localparam int LANES      = 64;
  localparam int COLUMNS    = 8;
  localparam int EDGES      = 3;
  localparam int SLOTS      = 8;
  localparam int INDEX_BITS = 9;

  // position words and punctured lanes
  // A position is sent as 62 words of 8 bits, so the last 16 lanes of the parity
  // column are punctured.
  localparam int WORDS            = 62;
  localparam int PUNCTURED_COLUMN = WORDS * 8 / LANES;
  localparam int PUNCTURED_LANE   = WORDS * 8 % LANES;

  // first fill bit
  // Information bits from the payload size on are fill and decode as known zeros.
  localparam int PAYLOAD_BITS  = 130560;
  localparam int FILL_POSITION = PAYLOAD_BITS / ((COLUMNS - 1) * LANES);
  localparam int FILL_COLUMN   = PAYLOAD_BITS % ((COLUMNS - 1) * LANES) / LANES;

  // check state {par, idx, min2, min1}
  localparam int STATE_BITS = 10;
  localparam int ROW_BITS   = LANES * STATE_BITS;

  // circulant shifts S[e][c], edge e into check (j + S[e][c]) mod 64
  localparam logic [0:EDGES-1][0:COLUMNS-1][5:0] SHIFT = {
    6'd26, 6'd63, 6'd28, 6'd57, 6'd42, 6'd57, 6'd54, 6'd0,
    6'd24, 6'd31, 6'd11, 6'd22, 6'd43, 6'd11, 6'd40, 6'd21,
    6'd47, 6'd33, 6'd25, 6'd2,  6'd52, 6'd49, 6'd52, 6'd43
  };

  // check of row i + e reached by lane j of column c
  function automatic int check_of(int e, int c, int j);
    return (j + int'(SHIFT[e][c])) % LANES;
  endfunction

endpackage
