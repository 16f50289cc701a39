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
  logic        bist_selected;
  logic        bist_data_selected;
  logic        bist_mask_selected;
  logic        bist_ren_q;
  logic [6:0]  bist_raddr_q;
  logic        bist_wen_q;
  logic [6:0]  bist_waddr_q;
  logic        bist_data_q;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // keep the march off addresses beyond this macro
  assign bist_read_here  = bist_ren & ((DEPTH > 64) | ~bist_raddr[6]);
  assign bist_write_here = bist_wen & ((DEPTH > 64) | ~bist_waddr[6]);

  // Register the BIST bus at the macro, so the select and the pins are driven
  // by local flops and the long broadcast from the engine gets a cycle of its
  // own. The engine compares one cycle later to match. The select is kept in
  // three copies (address and enables, data, mask) to split its fan-out of
  // about 140 pins. March C- writes only all-zero or all-one words, so a
  // single flop carries the data.
  always_ff @(posedge clk) begin
    bist_selected      <= bist_active;
    bist_data_selected <= bist_active;
    bist_mask_selected <= bist_active;
    bist_ren_q    <= bist_read_here;
    bist_raddr_q  <= bist_raddr;
    bist_wen_q    <= bist_write_here;
    bist_waddr_q  <= bist_waddr;
    bist_data_q   <= bist_wdata[0];
  end

  // select the BIST bus or the function
  assign macro_ren   = bist_selected ? bist_ren_q : ren;
  assign macro_raddr = bist_selected ? bist_raddr_q : raddr;
  assign macro_wen   = bist_selected ? bist_wen_q : wen;
  assign macro_waddr = bist_selected ? bist_waddr_q : waddr;
  assign macro_wdata = bist_data_selected ? {64{bist_data_q}} : wdata;
  assign macro_wmask = bist_mask_selected ? '1 : wmask;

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

  // check that BIST words are uniform, as the single data flop needs
  always_ff @(posedge clk) begin
    if (bist_active === 1'b1 && bist_wen === 1'b1) begin
      assert (bist_wdata == {64{bist_wdata[0]}})
        else $error("ldpc_ram: BIST write data is not all zeros or all ones");
    end
  end

endmodule
