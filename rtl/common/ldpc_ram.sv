// Register file wrapper with BIST access

module ldpc_ram #(
  parameter int DEPTH = 128
) (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_active,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        bist_read_here;
  logic        bist_write_here;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // keep the march off addresses beyond this macro
  assign bist_read_here  = bist_ren & ((DEPTH > 64) | ~bist_raddr[6]);
  assign bist_write_here = bist_wen & ((DEPTH > 64) | ~bist_waddr[6]);

  // select the BIST bus or the function
  assign macro_ren   = bist_active ? bist_read_here : ren;
  assign macro_raddr = bist_active ? bist_raddr : raddr;
  assign macro_wen   = bist_active ? bist_write_here : wen;
  assign macro_waddr = bist_active ? bist_waddr : waddr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;
  assign macro_wmask = bist_active ? '1 : wmask;

  if (DEPTH == 64) begin : regfile
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (macro_ren),
      .raddr_in  (macro_raddr[5:0]),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (macro_wen),
      .waddr_in  (macro_waddr[5:0]),
      .wdata_in  (macro_wdata),
      .wmask_in  (macro_wmask)
    );
  end else begin : regfile
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (macro_ren),
      .raddr_in  (macro_raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (macro_wen),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  (macro_wmask)
    );
  end

endmodule
