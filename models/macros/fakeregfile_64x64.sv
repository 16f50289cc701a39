// Behavioural model of the fakeregfile_64x64 register file

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 64;

  logic [63:0] memory [0:WORDS-1];
  logic [63:0] read_keep;
  string       fault_macro;
  int          fault_bit;

  function automatic bit path_contains(string path, string text);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The fault text may hold several parts separated by commas, each of which
  // must appear in the instance path. A netlist escapes flattened names, so a
  // path such as u_window_yi.u_flag is found there only part by part.
  function automatic bit path_matches(string path, string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i == start || !path_contains(path, text.substr(start, i - 1))) begin
          return 1'b0;
        end
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  // plant a stuck-at-0 read bit when the plusargs name this instance
  initial begin
    read_keep = '1;
    if ($value$plusargs("fault_macro=%s", fault_macro) && $value$plusargs("fault_bit=%d", fault_bit)) begin
      if (fault_bit >= 0 && fault_bit < 64 && path_matches($sformatf("%m"), fault_macro)) begin
        read_keep[fault_bit] = 1'b0;
        $display("%m: read bit %0d stuck at 0", fault_bit);
      end
    end
  end

  // read port
  // A read of the word that is written in the same cycle returns X, as does
  // an address that is unknown or beyond the depth.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in) || int'(raddr_in) >= WORDS) begin
        rdata_out <= 'x;
      end else if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in] & read_keep;
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // write port, bit mask
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && !$isunknown(waddr_in) && int'(waddr_in) < WORDS) begin
      if (wen_in === 1'b1) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end
    end
  end

endmodule
