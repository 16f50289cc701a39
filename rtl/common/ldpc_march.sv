// March C- engine for a group of register files

module ldpc_march #(
  parameter int                 COUNT  = 6,
  parameter logic [8*COUNT-1:0] DEPTHS = {COUNT{8'd128}}
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  output logic                busy,
  output logic [COUNT-1:0]    fail,
  output logic                bist_active,
  output logic                bist_ren,
  output logic [6:0]          bist_raddr,
  output logic                bist_wen,
  output logic [6:0]          bist_waddr,
  output logic [63:0]         bist_wdata,
  input  logic [64*COUNT-1:0] rdata
);

  function automatic int deepest();
    int words;
    words = 0;
    for (int m = 0; m < COUNT; m++) begin
      if (int'(DEPTHS[8*m +: 8]) > words) begin
        words = int'(DEPTHS[8*m +: 8]);
      end
    end
    return words;
  endfunction

  localparam logic [6:0] LAST = 7'(deepest() - 1);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic       running;
  logic [2:0] element;
  logic [6:0] address;
  logic       phase;
  logic       read_issued;
  logic       issued_one;
  logic [6:0] issued_address;
  logic       check;
  logic       expect_one;
  logic [6:0] check_address;

  logic write_only;
  logic read_only;
  logic writing;
  logic reading;
  logic descending;
  logic next_descending;
  logic step;
  logic element_end;

  // decode the current operation
  assign write_only      = element == 3'd0;
  assign read_only       = element == 3'd5;
  assign writing         = running & (write_only | (phase & ~read_only));
  assign reading         = running & ~writing;
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign step            = write_only | read_only | phase;
  assign element_end     = step & (descending ? (address == 7'd0) : (address == LAST));

  // sequence the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      phase   <= 1'b0;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 7'd0;
      phase   <= 1'b0;
    end else if (running) begin
      if (!write_only && !read_only) begin
        phase <= ~phase;
      end
      if (element_end) begin
        if (read_only) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= next_descending ? LAST : 7'd0;
        end
      end else if (step) begin
        address <= descending ? address - 7'd1 : address + 7'd1;
      end
    end
  end

  // Compare two cycles after each read: the wrapper registers the bus for a
  // cycle, and the macro returns the word a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      check       <= 1'b0;
    end else begin
      read_issued <= reading;
      check       <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_one     <= (element == 3'd2) | (element == 3'd4);
    issued_address <= address;
    expect_one     <= issued_one;
    check_address  <= issued_address;
  end

  for (genvar m = 0; m < COUNT; m++) begin : compare
    logic in_range;
    logic mismatch;

    assign in_range = {1'b0, check_address} < DEPTHS[8*m +: 8];
    assign mismatch = rdata[64*m +: 64] != {64{expect_one}};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fail[m] <= 1'b0;
      end else if (start && !busy) begin
        fail[m] <= 1'b0;
      end else begin
        fail[m] <= fail[m] | (check & in_range & mismatch);
      end
    end
  end

  // Drive the BIST bus. The wrappers register it, so bist_active stays high
  // until the last read has reached the macros, and busy also covers its
  // compare.
  assign busy        = running | read_issued | check;
  assign bist_active = running | read_issued;
  assign bist_ren    = reading;
  assign bist_raddr  = address;
  assign bist_wen    = writing;
  assign bist_waddr  = address;
  assign bist_wdata  = {64{(element == 3'd1) | (element == 3'd3)}};

endmodule
